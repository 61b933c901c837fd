Whole sign-off at the outline goals
===================================

The specification's limits took the outline fixed at RTL freeze as goals on
``die_area_um2`` (at most 12,430 um2 for the partition and 75,150 um2 for the
top). With those limits in ``signoff/``, ``make signoff`` ran from a clean
checkout of ``525aac7``, with eight threads. It rebuilt both levels from the
RTL (partition 145 s, top 224 s), signed off the partition and then the top,
and ran every own check with its broken copy. 19 of its 20 steps passed. The
one that failed is the top's sign-off step, which counts only SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup
     - Hold
     - IR drop
     - Power
     - Die area
     - Placed cells
   * - ``btc_channel``
     - SIGNOFF PASS, 27 checks
     - +8.6 ps (``func_full`` SS)
     - +5.7 ps (``scan_shift`` FF)
     - 0.52%
     - 34.5 mW
     - 12,426.4 um2
     - 22,365
   * - ``btc_top``
     - SIGNOFF OPEN, 28 checks pass, ``drc`` open
     - +27.1 ps (``func_full`` SS)
     - +4.2 ps (``scan_shift`` FF)
     - 1.99%
     - 190.6 mW
     - 75,142.5 um2
     - 40,676

The top's only open item is the pending ``tool:`` row on ``M4.W.3``::

   OPEN  drc          3 of 4 items passed, 1720 s
           fail rule/M4.W.3: 1575 of 'M4 vertical width may not be an even
           integer multiple of its minimum width' at (208.15, 104.33) in btc_top ...
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: the deck ran on 162 of the die's 806 windows; --seed draws others
   SIGNOFF OPEN btc_top (not signed off): 28 passed; open: drc; not applicable:
   frozen, antenna, rebuilt, faults, record

The DRC marker check (``make drc-markers-check``, added after this run and
run on its output) read all 1,575 markers. Every one lies wholly inside an
SRAM nested in a partition (600 in ``u_channel3/u_line_ram1``, 360 in
``u_channel2/u_line_ram0``, 250 in ``u_channel0/u_line_ram1``, 210 in
``u_channel1/u_tag_store``, the rest in FIFOs), and no other judged rule has
a marker.

The own checks passed on that layout: layout, scan shift and reset state at
both levels, each with its broken copy failing; flat timing of the whole
hierarchy (setup +27.1 ps at SS, hold +5.2 ps at FF in ``scan_shift``, 10.1
minutes); and the clock tree check.

.. list-table::
   :header-rows: 1

   * - Clock (flat, SS, ``func_full``)
     - Insertion
     - Skew
     - Limit
   * - ``ch_clk`` of each partition
     - 347.1 ps
     - 38.4 ps
     - 350 ps, 80 ps
   * - ``core_clk`` across the hierarchy
     - 451.1 ps
     - 45.0 ps
     - 600 ps, 100 ps

The margins this run left are thin: the top's IR drop of 1.99% against its
2.0% share, ``ch_clk`` insertion of 347 ps against 350 ps, partition setup of
+8.6 ps and top hold of +4.2 ps. The closure work after this run addresses
them.

Not run: ``signoff run --release``. The mutant survivors of the top were
argued, not proved, at this commit.

Release run of the partition
----------------------------

``signoff run signoff/btc_channel.toml --release`` on the partition built by
the same flow, with the benches of ``5914fff``, gave::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS btc_channel: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

Its figures equal those recorded from the ``525aac7`` run. The top's release
run was not made, because the top's ``drc`` row is open and a release run
allows nothing open.
