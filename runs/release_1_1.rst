Release 1.1
===========

Release 1.1 builds the frozen RTL with the area recovery of the run record
Area recovery on the frozen RTL, applies the set-base ECO again on its
layouts, and hands off the ECO's design as release 1.0 did. This record
holds the whole ``make signoff`` of a clean checkout of ``21a8a79``, the
release runs on all four sign-off configurations and the hand-off views.

Whole sign-off of both designs
------------------------------

``make signoff`` from a clean checkout of ``21a8a79`` with an empty home
folder, on 15 cores, took 166 minutes. It built both levels with
the same DEFs as the working build that the run record Area recovery on the
frozen RTL reports (equal checksums of the partition's and the top's DEF),
and 43 of its 47 steps passed. Two failed steps are the top sign-offs, each
SIGNOFF OPEN on its ``M4.W.3`` ``tool:`` row alone, as expected. The other
two, ``eco_layout_targets`` and its broken-copy driver, failed on a missing
folder and passed when run again with the fix (below).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - ``channel_layout``, ``top_layout``
     - passed
     - 92, 293
   * - ``channel_signoff``
     - SIGNOFF PASS, 28 passed, setup +51.4 ps, hold +6.6 ps, IR 0.44%,
       34.07 mW, 18,832 placed cells; the five goals pass
     - 534
   * - ``top_signoff``
     - SIGNOFF OPEN, 28 passed, ``drc`` open on ``M4.W.3`` (1,868
       markers); setup +27.3 ps, hold +4.9 ps, IR 1.31%, 188.51 mW,
       36,645 placed cells
     - 2,356
   * - ``top_drc_markers``, ``_bad``
     - passed; broken copies rejected
     - 11, 116
   * - ``channel_layout_check``, ``_bad``
     - passed; broken copies rejected
     - 4, 44
   * - ``channel_scan_check``, ``_bad``
     - 2 of 2 chains of 2,693 flops; broken chain rejected
     - 4, 5
   * - ``channel_reset_check``, ``_bad``
     - 6 of 6 outputs known; broken flop rejected
     - 3, 3
   * - ``top_layout_check``, ``_bad``
     - passed; broken copies rejected
     - 9, 156
   * - ``top_scan_check``, ``_bad``
     - 8 of 8 chains; broken chain rejected
     - 12, 14
   * - ``top_reset_check``, ``_bad``
     - 26 of 26 outputs known; broken flop rejected
     - 8, 11
   * - ``flat_timing``, ``_bad``
     - setup +27.7 ps (SS), hold +4.9 ps (FF); slowed path rejected
     - 878, 295
   * - ``clock_tree_check``, ``_bad``
     - ``ch_clk`` 307.3 ps and 34.1 ps skew, ``core_clk`` 486.2 ps and
       67.4 ps; late sink rejected
     - 1, 280
   * - ``layout_targets``, ``_bad``
     - every target met: 852 hold cells, 111,973 placed cells, cells'
       power 5.642 and 10.074 mW, SLVT 0%; each broken input rejected
     - 8, 5
   * - ``eco_layout``
     - passed, 106 cells added, 27 removed, 0 resized, 7 moved
     - 55
   * - ``eco_channel_signoff``
     - SIGNOFF PASS, 29 passed, setup +44.7 ps, hold +6.6 ps, IR 0.44%,
       34.07 mW, 18,911 placed cells; the eight goals pass
     - 585
   * - ``eco_top_signoff``
     - SIGNOFF OPEN, 28 passed, ``drc`` open on ``M4.W.3`` (1,868
       markers); setup +27.3 ps, hold +4.9 ps, IR 1.31%, 188.54 mW
     - 2,185
   * - ``eco_top_drc_markers``, ``_bad``
     - passed; broken copies rejected
     - 9, 94
   * - ``eco_channel_layout_check``, ``_bad``
     - passed; broken copies rejected
     - 7, 37
   * - ``eco_channel_scan_check``, ``_bad``
     - 2 of 2 chains; broken chain rejected
     - 6, 6
   * - ``eco_channel_reset_check``, ``_bad``
     - 6 of 6 outputs known; broken flop rejected
     - 5, 6
   * - ``eco_top_layout_check``, ``_bad``
     - passed; broken copies rejected
     - 9, 115
   * - ``eco_top_scan_check``, ``_bad``
     - 8 of 8 chains; broken chain rejected
     - 9, 11
   * - ``eco_top_reset_check``, ``_bad``
     - 26 of 26 outputs known; broken flop rejected
     - 8, 8
   * - ``eco_flat_timing``, ``_bad``
     - setup +27.5 ps (SS), hold +4.9 ps (FF); slowed path rejected
     - 668, 245
   * - ``eco_clock_tree_check``, ``_bad``
     - ``ch_clk`` 317.4 ps and 44.2 ps skew, ``core_clk`` 486.2 ps and
       66.9 ps; late sink rejected
     - 560, 241
   * - ``eco_layout_targets``, ``_bad``
     - failed: the hold report could not write into the ECO top's folder,
       which has no ``reports`` folder. Run again with the fix
       (``ae12c7d``) on the same build: every target met, 852 hold cells,
       112,289 placed cells, cells' power 5.648 and 10.074 mW; each broken
       input rejected
     - 4, 0

The top's ``drc`` line::

   OPEN  drc          3 of 4 items passed, 2088 s
           fail rule/M4.W.3: 1868 of 'M4 vertical width may not be an even
           integer multiple of its minimum width' at (208.15, 104.33) in
           btc_top, (208.36, 104.33) in btc_top, (209.50, 104.33) in btc_top
           and 1865 more; stock blocks have none [open: tool: ...]

The ``tool:`` row was tried again on the new layouts, as the command's
notes ask, and it stands: every marker lies inside a nested SRAM, which
``top_drc_markers`` shows.

Release runs
------------

``signoff run signoff/NAME.toml --release -j 8 --out build/release/NAME`` on
each configuration, one at a time, from the builds of the same clean
checkout, after its ``make signoff`` had recorded the figures in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Minutes
     - Checks that did not pass
   * - ``btc_channel``
     - SIGNOFF PASS, 29 passed
     - 11.3
     - N/A: ``rebuilt`` (no view listed), ``frozen`` (nothing frozen),
       ``antenna`` (no rules in the kit), ``levels`` (no hardened block
       inside), ``faults`` (none listed)
   * - ``btc_top``
     - SIGNOFF FAIL, 29 passed
     - 31.2
     - FAIL ``drc``, 3 of 4 items, the pending ``tool:`` row (1,868
       ``M4.W.3`` markers); N/A: ``rebuilt``, ``frozen``, ``antenna``,
       ``faults``
   * - ``btc_channel_base_invalidate``
     - SIGNOFF PASS, 30 passed
     - 8.9
     - N/A: ``rebuilt``, ``antenna``, ``levels``, ``faults``
   * - ``btc_top_base_invalidate``
     - SIGNOFF FAIL, 29 passed
     - 32.6
     - FAIL ``drc``, 3 of 4 items, its pending ``tool:`` row (the same
       1,868 markers); N/A: ``rebuilt``, ``frozen`` (the top has no
       ``[frozen]`` table), ``antenna``, ``faults``

A release admits no pending row, so each top fails on the ``M4.W.3`` row
alone. That is the expected result while the row stands.
``checks/drc_markers_check`` on the frozen top's release ``drc`` folder, with
the top's and the partition's DEF, passed 13 of 13 items: every marker lies
inside a nested SRAM. On the ECO top's release ``drc`` folder, with the
changed partition's DEF, it passed 13 of 13 items as well. The frozen partition's release run
overlapped the flat timing and clock tree checks of ``make signoff``, and the
others its ECO checks, which are no sign-off runs.

Hand-off views
--------------

``make views`` and then ``make views-check`` on the same checkout, after
``make signoff``: the views of the changed partition and of the top on them
were built in 208 s and read back in 14 s. The top timed on the changed
partition's per-mode models agrees with its sign-off run within 3.2 ps, and
``make views-check-bad`` failed on the missing clock and on the truncated
parasitics, as it must.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Views
     - Sign-off
     - Difference
   * - ``func_full`` and ``func_reduced``, SS
     - setup
     - 30.47 ps
     - 27.33 ps
     - +3.14 ps
   * - ``scan_shift``, SS
     - setup
     - 342.11 ps
     - 342.04 ps
     - +0.07 ps
   * - every mode, FF
     - hold
     - 4.96 ps
     - 4.91 ps
     - +0.05 ps
