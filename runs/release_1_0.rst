Release 1.0
===========

Release 1.0 hands off the set-base ECO's design and declares the partition
signed off and the top open on its ``tool:`` row. This record holds the
release runs on all four sign-off configurations, the whole ``make signoff``
that covers both designs, and the hand-off views of the ECO's design.

Release runs
------------

``signoff run signoff/NAME.toml --release -j 8`` on each configuration, one
at a time, from the builds of one clean checkout of ``df845e0``: its own
``make signoff`` built both frozen levels, and ``make eco-base-invalidate``
then built the ECO on them. The RTL, constraints, flow scripts and sign-off
configurations of ``df845e0`` are those of the release commit. Later commits
add the ECO's steps to ``make signoff``, the ECO's view targets and the
options that the own checks take for the ECO's folders, and change no build
input, so the same layouts come out (the whole run below).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Minutes
     - Checks that did not pass
   * - ``btc_channel``
     - SIGNOFF PASS, 29 passed
     - 8.5
     - N/A: ``rebuilt`` (no view listed), ``frozen`` (nothing frozen),
       ``antenna`` (no rules in the kit), ``levels`` (no hardened block
       inside), ``faults`` (none listed)
   * - ``btc_top``
     - SIGNOFF FAIL, 29 passed
     - 33.3
     - FAIL ``drc``, 3 of 4 items, the pending ``tool:`` row; N/A:
       ``rebuilt``, ``frozen``, ``antenna``, ``faults``
   * - ``btc_channel_base_invalidate``
     - SIGNOFF PASS, 30 passed
     - 8.6
     - N/A: ``rebuilt``, ``antenna``, ``levels``, ``faults``
   * - ``btc_top_base_invalidate``
     - SIGNOFF FAIL, 29 passed
     - 35.5
     - FAIL ``drc``, 3 of 4 items, its pending ``tool:`` row; N/A:
       ``rebuilt``, ``frozen`` (the top has no ``[frozen]`` table),
       ``antenna``, ``faults``

The top's ``drc`` line in its release run::

   FAIL  drc          3 of 4 items passed, 1808 s
           fail rule/M4.W.3: 1913 of 'M4 vertical width may not be an even
           integer multiple of its minimum width' at (205.16, 105.10) in
           btc_top, (205.38, 105.10) in btc_top, (206.51, 105.10) in btc_top
           and 1910 more; stock blocks have none [open: tool: every marker
           ... lies inside the outline of an SRAM nested in a partition ...]
   SIGNOFF FAIL btc_top (not signed off): 29 passed; failed: drc; not
   applicable: frozen, antenna, rebuilt, faults

The ECO top's ``drc`` gave the same 1,913 markers at the same places. A
release admits no pending row, so each top fails on the ``M4.W.3`` row
alone. That is the expected result while the row stands. ``checks/drc_markers_check``
on each top release run's ``drc`` folder, with that top's DEF and its
partition's DEF, passed 13 of 13 items: every marker lies inside a nested
SRAM. Every other figure of the release runs equals the ``make signoff``
runs' (top setup +33.1 ps, hold +9.4 ps, 188.8 mW, ``bench_miss_rate_pct``
0).

Whole sign-off of both designs
------------------------------

``make signoff`` from a clean checkout of ``a58a114`` with an empty home
folder, on 15 cores, took 152 minutes. It rebuilt both frozen levels and the
set-base ECO with the same DEFs as the ``df845e0`` build above (equal
checksums of the partition's, the top's and the changed partition's DEF),
and 41 of its 43 steps passed. The two failed steps are the top sign-offs,
each SIGNOFF OPEN on its ``M4.W.3`` ``tool:`` row alone, as expected.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - ``channel_layout``, ``top_layout``
     - passed
     - 87, 146
   * - ``channel_signoff``
     - SIGNOFF PASS, setup +41.5 ps, hold +9.2 ps, IR 0.72%, 34.1 mW
     - 530
   * - ``top_signoff``
     - SIGNOFF OPEN, 28 passed, ``drc`` open on ``M4.W.3`` (1,913
       markers); setup +33.1 ps, hold +9.4 ps, IR 1.31%, 188.8 mW
     - 2,185
   * - ``top_drc_markers``, ``_bad``
     - passed, 13 of 13 items; broken copies rejected
     - 7, 106
   * - ``channel_layout_check``, ``_bad``
     - passed; broken copies rejected
     - 5, 38
   * - ``channel_scan_check``, ``_bad``
     - 2 of 2 chains; broken chain rejected
     - 3, 5
   * - ``channel_reset_check``, ``_bad``
     - 6 of 6 outputs known; broken flop rejected
     - 2, 5
   * - ``top_layout_check``, ``_bad``
     - passed; broken copies rejected
     - 7, 172
   * - ``top_scan_check``, ``_bad``
     - 8 of 8 chains; broken chain rejected
     - 13, 16
   * - ``top_reset_check``, ``_bad``
     - 26 of 26 outputs known; broken flop rejected
     - 7, 9
   * - ``flat_timing``, ``_bad``
     - setup +31.8 ps (SS), hold +9.2 ps (FF); slowed path rejected
     - 681, 275
   * - ``clock_tree_check``, ``_bad``
     - ``ch_clk`` 306.9 ps and 34.1 ps skew, ``core_clk`` 488.9 ps and
       47.8 ps; late sink rejected
     - 0, 266
   * - ``eco_layout``
     - passed, 106 cells added, 26 removed, 0 resized, 11 moved
     - 60
   * - ``eco_channel_signoff``
     - SIGNOFF PASS, setup +41.5 ps, hold +8.3 ps, IR 0.72%, 34.1 mW,
       20,440 placed cells
     - 503
   * - ``eco_top_signoff``
     - SIGNOFF OPEN, 28 passed, ``drc`` open on ``M4.W.3`` (1,913
       markers); setup +33.1 ps, hold +9.4 ps, IR 1.31%, 188.8 mW
     - 1,979
   * - ``eco_top_drc_markers``, ``_bad``
     - passed, 13 of 13 items; broken copies rejected
     - 6, 90
   * - ``eco_channel_layout_check``, ``_bad``
     - passed; broken copies rejected
     - 5, 37
   * - ``eco_channel_scan_check``, ``_bad``
     - 2 of 2 chains (2,710 and 2,693 flops); broken chain rejected
     - 5, 6
   * - ``eco_channel_reset_check``, ``_bad``
     - 6 of 6 outputs known; broken flop rejected
     - 3, 5
   * - ``eco_top_layout_check``, ``_bad``
     - passed; broken copies rejected
     - 8, 146
   * - ``eco_top_scan_check``, ``_bad``
     - 8 of 8 chains (3,763 to 3,782 flops); broken chain rejected
     - 12, 10
   * - ``eco_top_reset_check``, ``_bad``
     - 26 of 26 outputs known; broken flop rejected
     - 7, 7
   * - ``eco_flat_timing``, ``_bad``
     - setup +32.4 ps (SS), hold +8.3 ps (FF); slowed path rejected
     - 601, 256
   * - ``eco_clock_tree_check``, ``_bad``
     - ``ch_clk`` 313.9 ps and 41.2 ps skew, ``core_clk`` 488.9 ps and
       47.8 ps; late sink rejected
     - 575, 260

The changed partition's latest ``ch_clk`` sink is the table base register
behind the new clock gate, 7 ps later than the frozen partition's latest
sink, which keeps it under the 330 ps that the Design plan holds. The clock
tree check on the ECO runs its own timing sessions, while the frozen one
reads those of the flat timing check, hence its time.

Hand-off views
--------------

``make views`` and then ``make views-check`` on the same checkout, after
``make signoff``: the views of the changed partition and of the top on them
were built in 209 s and read back in 15 s. The top timed on the changed
partition's per-mode models agrees with its sign-off run within 2 ps, and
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
     - 34.98 ps
     - 33.11 ps
     - +1.87 ps
   * - ``scan_shift``, SS
     - setup
     - 395.79 ps
     - 395.83 ps
     - -0.04 ps
   * - every mode, FF
     - hold
     - 9.40 ps
     - 9.43 ps
     - -0.03 ps

Not run for this release: ``make frozen-views`` and ``make
frozen-views-check`` on the frozen layouts, which are not handed off. Their
last run, at ``66296aa`` on the same frozen layouts, passed with the same
figures.

CI (``.ci/run``) on a clean clone of ``a58a114`` with an empty home folder:
18 of 18 steps passed in about 20 minutes.
