Forwarded clock from the tree, and the top's grid
=================================================

These runs were made on copies of the flow after the whole sign-off at
``525aac7`` (Whole sign-off at the outline goals). Their flow changes were
committed as ``19c1920`` and ``64775c9`` and then taken out again in
``a7e1d0b``, because the top no longer closed with them. The layout flow at
the head is therefore that of ``525aac7``.

Hold padding at the memory port
-------------------------------

``flow/hold_report.tcl`` counts the hold cells of a routed level by the group
of their chain's driver and sinks. On the ``525aac7`` partition it gave::

     1732    101.01  logic u_pipeline -> logic u_pipeline (scan in)
     1599    143.90  port mem_rdata -> logic u_engine
       93      7.09  logic (top) -> logic (top)
   hold cells: 3696, area 271.84 um2

and on the top 4,605 cells, 2,700 of them on scan links between neighbouring
flops and none of consequence at the memory ports. The cause of the 1,599 is
the clock structure: ``mem_clk`` leaves the switch ahead of the ``ch_clk``
tree, so at the pin it leads the port registers by about 250 ps at SS, and a
minimum input delay of 0 from that pin then needs all of that lead as
padding. A minimum delay above 0 would ask the controller to hold its outputs
after its own clock edge by the tree's delay, which no controller designer
could be held to, so the budget was left alone.

The fix took ``mem_clk`` from the tree net within 60 um of the pin whose
arrival plus the port buffer came closest to the registers' mean arrival (a
leaf, 259 ps against a mean of 263 ps at SS), placed the three clock pins at
the centre of the south row so that the switch and the tree's root sit
there, and timed the memory ports in ``scan_shift`` from the forwarded clock
too, since the controller runs its side on it in every mode. A first run
named the port's new net after the root net and closed a loop through the
tree (sign-off ``structure`` and ``equiv`` failed); renaming the root net
mended that.

.. list-table:: Partition, flow figures and sign-off
   :header-rows: 1

   * - Figure
     - ``525aac7``
     - forwarded from the tree
   * - hold cells, all
     - 3,696 (271.8 um2)
     - 1,753 (104.1 um2)
   * - hold cells on the memory inputs
     - 1,599
     - 348
   * - ``ch_clk`` insertion, flow report, SS derated
     - 322 ps
     - 285 ps
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (28 checks)
   * - sign-off setup, hold
     - +8.6 ps, +5.7 ps
     - +41.5 ps, +9.2 ps
   * - sign-off IR drop, power
     - 0.52%, 34.5 mW
     - 0.72%, 34.1 mW
   * - placed cells
     - 22,365
     - 20,360

The top's IR drop
-----------------

In the ``525aac7`` sign-off the top's worst drop was 13.9 mV (1.99%) on
``VDD`` at the partitions' supply pins and 13.8 mV on ``VSS`` in the south
strip's bottom row under channel 3. Straps every 5.4 um on M7 in place of
10.8 um (113 per supply, six M8 feeds each) brought ``VDD`` down to 9.2 mV,
but the ``ir`` check failed on ``VSS``::

   FAIL  ir           1 of 2 items passed, 1186 s
           fail drop/VSS: 4.7053 % (at most 2), 32.9 mV at input5619 (205.011, 0)

The hot spots sit in the strip's bottom row under the middle of partitions 1
and 3 (x near 200 and 560 um), where the moved clock pins put the port
buffers of ``memK_hi_clk``, ``memK_lo_clk`` and ``memK_clk``. Whether the
moved buffers or the new M7 pitch starved the strip's ``VSS`` was not
resolved.

What stopped it
---------------

With M7 straps every 10.8 um the top with the new partition did not route
clean: three violations (end-of-line and metal spacing on M4) stayed at a
left-edge pin of ``u_ingress_host0`` beside a ``VDD`` shape, through three
rounds of rerouting, the last two with every net of that SRAM taken out. With
M2's reserve at 0.2 instead of 0.25, global routing overflowed by one track
on one band edge. With M7 every 5.4 um and M2 at 0.2 the top routed clean
(flow setup +33.9 ps, hold +8.5 ps at FF) but failed IR as above. The top's
sign-off of that layout was stopped after ``ir`` failed, so its other checks
were not all run.

Not done in these runs: the strip's supply under the new clock pins, a
pin-access fix at the top SRAM's edge, and a whole sign-off of the
combination. The strip's supply was found and mended afterwards, and the
combination then signed off with M7 every 5.4 um (Closure of the margins, the
memory port's hold and the ECO stage). The pin-access fix was not needed
there.
