Partition clock tree and routing
================================

The partition was taken from placement through the clock tree, routing, fill
and GDS for the first time at commit ``5632983``, with the RTL of ``f5625ef``
and 48 parked lookups.

The first run (scratch settings) left the clock switch where placement had
put it, far from the memory clock pins at the south-east corner, and hung the
SRAM clock pins on tree leaves. ``ch_clk`` insertion came to 451 ps against
the 350 ps budget, and hold repair stopped at its limit of 3,915 buffers with
-31 ps left. The switch cells were then placed beside the memory clock pins
(pin to switch 190 ps down to 80 ps), each SRAM clock pin got a buffer of its
own, and the kit's delay cells were allowed for hold repair only.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS SS
     - TNS
     - Hold FF
     - Overflow
     - Router DRC
     - Area
   * - 1
     - route
     - +34.8 ps
     - 0
     - +4.7 ps
     - 3 edges
     - 0
     - 6,900 um2, 57%
   * - 2
     - final, GDS
     - +29.7 ps
     - 0
     - +8.9 ps
     - 2 edges
     - 0
     - 6,711 um2, 55%
   * - 3
     - final, GDS
     - +0.5 ps
     - 0
     - +11.0 ps
     - 0
     - 0
     - 6,802 um2, 56%

The clock tree of run 3 at the slow corner, derates included:

.. list-table::
   :header-rows: 1

   * - Clock
     - Latency
     - Spread
   * - ``ch_clk``, full rate
     - 279 to 365 ps
     - 86 ps
   * - ``ch_clk``, reduced rate
     - 281 to 366 ps
     - 85 ps
   * - ``core_clk``
     - 102 to 156 ps
     - 55 ps

Sign-off on run 3 (``--only slack,clocks,electrical,placement,routing`` and
then ``--only drc,lvs``) passed placement, routing, electrical, clocks, DRC
and LVS. Slack failed in the two functional modes only, with setup -23.7 ps
on one endpoint and hold -107.7 ps on two. All were chain links through a
lockup latch from a ``core_clk`` register to a ``ch_clk`` register, which
carry data only in shift. Commit ``ce1b2c5`` bounds every path between the two
clocks as a crossing. Sign-off has not been run again since that change.

Open after this run:

* the largest ``ch_clk`` insertion is 365 ps with the late derate (about
  347 ps without), over the 350 ps budget, because the memory clock pins sit at
  the east end of the south edge,
* the memory inputs are timed against the forwarded clock at the port, since
  ``at_mean_arrival ch_clk_out`` finds no register, and need about 290 ps of
  hold padding at the fast corner (about 4,400 hold cells),
* power, IR drop, grid and equivalence of the routed netlist were not run.
