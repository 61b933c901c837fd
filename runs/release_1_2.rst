Release 1.2
===========

Release 1.2 adds the LPDDR5X-9600 grade (``ch_clk`` and ``mem_hi`` at
833.3 ps) to release 1.1. The grade is a second build of release 1.1's
hand-off design in the same outline and pins, and release 1.1's build stays
the default for LPDDR5X-8533. This record holds the release runs of the
grade's two sign-off configurations, the standard cells' leakage at the
fast and slow corners, and the marker counts of the ``tool:`` rows on the
current layouts. The grade's closure and its whole ``make signoff-9600`` are
in the run record LPDDR5X-9600 speed grade.

Builds
------

Every run below used the builds of one clean checkout of ``d79ca06``, made
by its ``make signoff-9600`` and ``make signoff`` (run record LPDDR5X-9600
speed grade, Whole sign-off). The release runs used that checkout's
configurations. The leakage step ran after the checkout was moved to
``75d1823``, whose only differences from ``d79ca06`` in RTL, constraints,
flow, checks and configurations are the leakage step itself
(``checks/layout_cells``, ``checks/timing/leakage.tcl``, the
``LAYOUT_LEAKAGE`` settings in ``Makefile`` and ``flow/grade_9600.mk``) and
the wording of two ``tool:`` rows in ``signoff/pending``. No layout stage
reads any of them, and the step found every stage up to date.

Release runs
------------

``signoff run signoff/NAME.toml --release -j 8 --out build/release/NAME`` on
each configuration, one at a time.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Minutes
     - Checks that did not pass
   * - ``btc_channel_9600``
     - SIGNOFF PASS, 29 passed
     - 7.6
     - N/A: ``rebuilt`` (no view listed), ``frozen`` (nothing frozen),
       ``antenna`` (no rules in the kit), ``levels`` (no hardened block
       inside), ``faults`` (none listed)
   * - ``btc_top_9600``
     - SIGNOFF FAIL, 29 passed
     - 30.4
     - FAIL ``drc``, 3 of 4 items, the pending ``tool:`` row (2,279
       ``M4.W.3`` markers); N/A: ``rebuilt``, ``frozen``, ``antenna``,
       ``faults``

The top's ``drc`` line::

   FAIL  drc          3 of 4 items passed, 1628 s
           fail rule/M4.W.3: 2279 of 'M4 vertical width may not be an even
           integer multiple of its minimum width' at (402.42, 105.10) in
           btc_top, (402.64, 105.10) in btc_top, (403.77, 105.10) in btc_top
           and 2276 more; stock blocks have none [open: tool: ...]

A release admits no pending row, so the top fails on the ``M4.W.3`` row
alone, as the base grade's tops do. ``checks/drc_markers_check`` on the
release run's ``drc`` folder, with the grade's top and partition DEFs,
passed 13 of 13 items: every marker lies inside an SRAM nested in a
partition. The partition's release run passed ``drc`` on the same SRAM
supply vias with the SRAMs' own pins drawn.

Testbench of the release
------------------------

A release run counts no extra bench, so the grade's release runs rest on the
design bench of its configurations alone. That bench is the locked testbench
copied by ``checks/grade_bench`` with only the full-rate period and its half
changed, because the locked bench and its memory controller model are fixed
at 937.5 ps. The copy makes these replacements, and the script writes
nothing unless each one matches exactly once:

.. list-table::
   :header-rows: 1

   * - File
     - Replacement
   * - channel testbench
     - module name ``btc_channel_tb`` to ``btc_channel_tb_9600``;
       ``HI_PERIOD`` 0.9375 to 0.8333; the memory controller model given
       ``MIN_PHASE_NS(0.41665)`` and ``HI_PERIOD_NS(0.8333)``
   * - top testbench
     - each memory controller model given ``MIN_PHASE_NS(0.41665)`` and
       ``HI_PERIOD_NS(0.8333)``
   * - top bench package
     - ``HI_HALF_NS`` 0.46875 to 0.41665; ``HI_PERIOD_NS`` 0.9375 to 0.8333

The grade is released on that bench at its own clock. Both release runs
passed ``bench``, ``gatesim``, ``coverage`` and ``mutants`` on it. In
``make signoff-9600`` the locked bench also ran on the grade's design as an
extra bench, at 937.5 ps, and passed there.

Leakage at the fast and slow corners
------------------------------------

The sign-off power is at TT (0.7 V, 25 C). ``make grade-9600-layout-cells``
now times each sign-off run's final netlist again in a session per corner
with the kit's libraries of that corner and the run's workload activity
(``checks/timing/leakage.tcl``). Leakage depends on the pins' state
probabilities but not on the wires, so no parasitics are read. The corners'
operating points are the libraries' nominal ones: FF at 0.77 V and 0 C, SS
at 0.63 V and 100 C. The figures are standard cells only, in uW.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells
     - TT
     - FF
     - SS
     - SS by threshold (RVT, LVT, SLVT)
   * - release 1.1 partition (LPDDR5X-8533)
     - 18,832
     - 5.6
     - 3.40
     - 67.3
     - 38.3, 29.1, 0
   * - grade partition before leakage recovery
     - 19,463
     - 14.7
     - 9.20
     - 121.7
     - 35.9, 32.7, 53.1
   * - grade partition
     - 19,463
     - 9.2
     - 5.72
     - 86.7
     - 37.7, 25.0, 24.1
   * - release 1.1 top
     - 36,645
     - 7.9
     - 5.04
     - 96.8
     - 72.6, 24.2, 0
   * - grade top
     - 36,544
     - 8.5
     - 5.33
     - 102.2
     - 72.0, 30.2, 0

The kit's FF libraries are characterised at 0 C, so leakage at FF comes out
below TT. The hot slow corner holds the largest leakage, 8 to 12 times
the TT figure. At SS the grade's partition leaks 29% more than release 1.1's,
and the recovery stage took 35 uW (29%) off it, 29 uW of that in SLVT cells.
Every cell input had the workload's figure in every run. The TT column is
the sign-off power run's, from the same report. These are reported figures
with no target.

Pending rows
------------

The three ``tool:`` rows give the marker counts of the current layouts:
1,868 for ``btc_top`` and ``btc_top_base_invalidate`` (the release 1.1
layouts, which ``make signoff`` on ``d79ca06`` rebuilt with the same DEFs)
and 2,279 for ``btc_top_9600``. The 1,871, 1,575 and 1,913 of the earlier
row came from release 1.0's layouts and are kept in the rows as history.
The rows were tried again on these runs, as the command's notes ask, and
stand.
