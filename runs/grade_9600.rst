LPDDR5X-9600 speed grade
========================

The LPDDR5X-9600 grade runs ``mem_hi`` and the full-rate ``ch_clk`` at
833.3 ps instead of 937.5 ps, in release 1.1's outline and pins. It is a new
layout of both levels from the hand-off RTL (the set-base ECO's), with no
RTL change. This record holds the closure of the partition at 833.3 ps, the
layout runs on the way, and the grade's sign-off.

Paths at 833.3 ps
-----------------

Release 1.1's partition flow report at 937.5 ps had its worst ``ch_clk``
paths at about +45 ps: ``u_pipeline.u_line_table.count[35]`` behind a ripple
of six ``FAx1`` cells from ``u_pipeline.p_word[44]``, and
``u_engine.beat_id[0]`` to ``u_pipeline.u_line_table.snapshot[13]`` through
14 levels, both with the launch clock about 40 ps after the capture clock.
At 833.3 ps they needed about 110 ps more, with 3 ps less uncertainty.

The first lever taken was synthesis for the grade's clock with SLVT cells
offered beside LVT and RVT, since synthesis builds for the clock that it is
given and trades spare time for area. Its own estimate met 833 ps with 4 ps
to spare (16,440 cells against 16,100, area 5,717 against 5,694 um2), and
the routed partition at the first density that routed had +33.9 ps after the
ECO stage, with the wider die of the first run. The ``count[35]`` path still
ends in a ripple of five ``FAx1`` cells, now behind LVT and SLVT logic, and
has +27.7 ps in the flow's extraction of the kept layout.
The adder and compare structure, useful skew on the tree and placement
against the SRAMs were therefore not needed and were not tried. What binds
at the grade is the memory port, not the hit path:

.. code-block:: text

   Startpoint: mem_rate_ack (input port clocked by ch_clk_out)
   Endpoint: u_engine.rate_state[0]$_DFFE_PP_
      0.4033    0.6551 v input external delay
      0.0377    0.6951 v input2375/Y (BUFx3_ASAP7_75t_R)
      ...
      0.0387    0.9833 ^ _25767_/Y (AO32x1_ASAP7_75t_R)
                                        0.0240   slack (MET)

(sign-off's ``func_full`` SS report of the partition). The read data's
inputs behind their HB4 port delay cells follow at +27.5 ps.

Layout runs
-----------

.. list-table:: Partition layouts at 833.3 ps, flow figures at SS
   :header-rows: 1

   * - Run
     - Outline
     - Density
     - Global route
     - Setup after the ECO stage
   * - base settings
     - derived, 119.664 um wide
     - 0.62
     - 31 overflows on 18 gcell edges near (47, 31)
     - not routed
   * - lower density
     - derived, 119.664 um wide
     - 0.58
     - clean
     - +33.9 ps
   * - lower density
     - derived, 119.664 um wide
     - 0.55
     - clean
     - +18.9 ps
   * - release 1.1's outline
     - 119.232 um (frozen)
     - 0.58
     - overflow on 2 gcell edges near (55, 24)
     - not routed
   * - release 1.1's outline
     - 119.232 um (frozen)
     - 0.60
     - overflow on 41 gcell edges
     - not routed
   * - release 1.1's outline
     - 119.232 um (frozen)
     - 0.56
     - clean
     - +21.6 ps
   * - **kept**
     - 119.232 um (frozen)
     - 0.57
     - clean
     - +27.1 ps, +25.1 ps after leakage recovery

The grade's larger netlist made the outline's sizing rule round the
partition up by one 0.432 um step, which moved every pin and, at the top,
every partition and SRAM. The outline check found it, and the grade now
takes release 1.1's outline as a frozen ``DIE_AREA``.

Leakage recovery
----------------

``flow/leakage_recovery.tcl`` runs after the ECO stage on the extracted
layout, in the flow's modes at SS and FF. It takes every LVT and SLVT logic
cell, most slack first, and swaps it to RVT, else (from SLVT) to LVT, where
every pin of the cell and of its inputs' drivers keeps 25 ps of setup slack.
Registers, latches, clock gates and every cell that a clock passes keep
their masters.

The first version checked only the swapped cell's own pins and let clock
cells through. It swapped the forwarded clock's port buffer on ``mem_clk``,
which moved the memory port's reference and took the worst setup slack from
+33.9 ps to +20.2 ps, and its own check of the result read slack in the
wrong unit and passed. With the unit mended the check failed the stage; with
clock cells left alone and the drivers' slack checked it ends 0.1 ps over
the margin.

.. list-table:: Kept partition, before and after recovery
   :header-rows: 1

   * - Figure
     - After the ECO stage
     - After recovery
   * - RVT, LVT, SLVT cells
     - 17,039, 1,692, 732
     - 18,284, 949, 230
   * - SLVT share of placed cells
     - 3.8%
     - 1.2%
   * - cells swapped
     -
     - 1,316
   * - setup, SS (flow)
     - +27.1 ps
     - +25.1 ps
   * - hold, FF (flow)
     - +8.3 ps
     - +8.3 ps

Testbench at the grade
----------------------

The testbench drives ``mem_hi_clk`` at 937.5 ps and its memory controller
model checks a shortest ``mem_clk`` phase of 468.75 ps and a full-rate period
of 937.5 ps. The sign-off command takes a clock's applied period and the
activity for power from the design's own bench, so the locked bench alone
cannot serve the grade. ``checks/grade_bench`` writes copies whose only
differences are the full-rate period and its half (the channel bench's
clock, the top bench package's two constants, and both benches' parameters
of the model). These are the grade's benches, and the locked benches run
beside them as extra benches at 937.5 ps. The first top sign-off ran a copy
that still had the half period of 468.75 ps, and its memory models stopped
the runs on a ``mem_clk`` period of 937.5 ps at a rate change. The copy now
takes both constants.

Sign-off of the grade
---------------------

``make signoff-9600`` ran on a clean checkout of ``d79ca06`` with an empty
home folder, on 15 cores, in 76 minutes, with ``make signoff`` of the same
checkout starting beside it once the grade's top sign-off had ended. It first
built release 1.1's layouts, whose partition and top DEFs have the checksums
of the release 1.1 build (``4a295e3f...`` and ``204247bd...``), and then the
grade's, whose DEFs equal those of the working build above. 34 of its 35
steps passed. The one that failed is the top's sign-off, SIGNOFF OPEN with
``drc`` open on ``M4.W.3`` alone, which the pending list names (``tool:``), as
for the base grade's tops.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - ``release_1_1_layout``, ``grade_bench``, ``channel_layout``,
       ``top_layout``
     - passed
     - 255, 1, 93, 113
   * - ``channel_signoff``
     - SIGNOFF PASS, 28 passed, setup +24.0 ps, hold +8.0 ps, IR 0.77%,
       35.41 mW, 19,463 placed cells; the three goals pass
     - 424
   * - ``top_signoff``
     - SIGNOFF OPEN, 28 passed, ``drc`` open on ``M4.W.3`` (2,279
       markers); setup +27.6 ps, hold +6.0 ps, IR 1.36%, 193.93 mW, 36,544
       placed cells
     - 1,909
   * - ``top_drc_markers``, ``_bad``
     - 13 passed, every marker inside a nested SRAM; broken copies rejected
     - 4, 65
   * - ``outline_check``, ``_bad``
     - both levels equal to release 1.1's; 14 broken copies rejected
     - 2, 21
   * - ``clock_switch_check``, ``_bad``
     - 544 cases, shortest phase 416.650 ps; 5 broken switches rejected
     - 0, 2
   * - layout, scan and reset checks at both levels, each with ``_bad``
     - 2 and 8 chains flushed, 6 of 6 and 26 of 26 outputs known; broken
       copies rejected
     - 3 to 80 each
   * - ``flat_timing``, ``_bad``
     - setup +26.0 ps (SS), hold +6.0 ps (FF), every mode and corner
     - 591, 256
   * - ``clock_tree_check``, ``_bad``
     - ``ch_clk`` 298.9 ps and 36.9 ps, ``core_clk`` 478.2 ps and 47.1 ps;
       the flat sessions of ``flat_timing`` reused
     - 0, 305
   * - ``power_before_recovery``, ``release_1_1_power``
     - the ECO stage's layout's power run; release 1.1's power taken from
       ``make signoff``'s runs
     - 143, 0
   * - ``layout_targets``, ``_bad``
     - every target of the grade met; broken copies rejected
     - 12, 3
   * - ``views``, ``views_check``, ``_bad``
     - the top on the partition's per-mode views within 0.82 ps of sign-off
     - 204, 15, 17


``make signoff`` on the same checkout, started once the grade's top sign-off
had ended, took 110 minutes and passed 45 of 47 steps (both tops OPEN on
their ``tool:`` rows). Its layout steps found release 1.1's layouts up to
date, its DEFs have release 1.1's checksums, its recorded figures are
release 1.1's, and the set-base ECO's clock tree check reused the flat
timing sessions in 0 s. Both runs ended 159 minutes after the first began.

.. list-table:: Grade against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1
     - LPDDR5X-9600
   * - ``ch_clk`` full-rate period
     - 937.5 ps
     - 833.3 ps
   * - partition setup and hold at sign-off
     - +51.4 and +6.6 ps
     - +24.0 and +8.0 ps
   * - top setup and hold at sign-off
     - +27.3 and +4.9 ps
     - +27.6 and +6.0 ps
   * - flat setup and hold
     - +27.7 and +4.9 ps
     - +26.0 and +6.0 ps
   * - ``ch_clk`` insertion and skew, flat, SS
     - 307.3 and 34.1 ps
     - 298.9 and 36.9 ps
   * - ``core_clk`` insertion and skew
     - 486.2 and 67.4 ps
     - 478.2 and 47.1 ps
   * - IR drop, partition and top
     - 0.44% and 1.31%
     - 0.77% and 1.36%
   * - placed cells, all levels
     - 111,973
     - 114,396
   * - hold cells, all levels
     - 852
     - 864
   * - partition cells' power, TT, workload
     - 5.642 mW
     - 6.051 mW (6.065 mW before leakage recovery)
   * - partition SLVT, LVT share
     - 0%, 8.0%
     - 1.2%, 4.9%
   * - top cells' power
     - 10.074 mW
     - 10.145 mW

The partition's standard cells take 7.3% more power at the grade's 12.5%
faster full rate, and its leakage at TT is 9.2 uW against 14.7 uW before
recovery and 5.6 uW in release 1.1. The workload runs on the grade's bench,
so its full-rate windows run 12.5% faster than release 1.1's.

Not done
--------

* No release run of the grade was made.
* Adder settings, useful skew and placement against the SRAMs were not
  tried, because they were not needed.
* The top keeps release 1.1's settings and has no leakage recovery; it has
  no SLVT cells, and its LVT cells (7.2%) stay.
* Leakage is judged at TT, the sign-off command's power corner; at SS it is
  several times larger, which no figure here shows.
* The clock switch check runs the RTL with zero delays. A switch without
  only the ``!hi_enable_at_lo`` term still passes it (the gap between the
  sources shrinks to 937.6 ps but never under the limit), because with
  synchronisers that resolve at once full rate always stops before the
  reduced rate can start at these periods. It covers neither scan mode, nor
  a reset or a second select change during a switch.
