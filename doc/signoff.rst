Sign-off
========

The block is signed off by the machine's ``signoff`` command, once for the
partition (``signoff/btc_channel.toml``) and then for the top
(``signoff/btc_top.toml``), every mode at the slow and fast corners. Each
level's modes, macros, port budgets, crossings, scan and power settings are in
``signoff/LEVEL.setup.toml``, which the level's configuration and its ECO
configurations include beside the specification's limits. The top's power
sources, which ``signoff/power_sources.py`` writes from the routed M7 straps,
are in ``signoff/btc_top.setup.toml``. The
project's own checks cover what the command does not measure: scan shift,
the state of the control outputs after reset, timing across the hierarchy,
the clock trees against their budgets, and the floorplan targets.

Running it
----------

``make signoff`` rebuilds both levels from the RTL to GDS, writes the
partition's views, runs the sign-off command on the partition and then on the
top (with ``--record``, so that ``runs/signoff.csv`` takes the figures), and
then every own check with its broken copy. It then builds the set-base ECO on
those layouts (Functional ECO), signs off its partition and top in the same
way, and runs the same own checks on the changed layouts. It runs every step even after a
failure, prints a line for each, keeps the logs in ``build/signoff_logs/``,
and fails if any step failed. Only SIGNOFF PASS counts as a passed sign-off
step; SIGNOFF OPEN, with every miss on the pending list, fails the step too.
Set ``SIGNOFF_CORES`` to change the cores that the command uses (8) and
``SIGNOFF_RECORD=0`` to leave ``runs/signoff.csv`` alone.

The top's flat checks read the netlists and parasitics that the two sign-off
runs leave in ``build/signoff/``, so they run after both.

``make signoff-9600`` does the same for the LPDDR5X-9600 grade
(``checks/run_signoff_9600``, logs in ``build/signoff_logs/grade_9600/``):
the grade's layouts under ``build/grade_9600/``, its sign-off at both levels
(``signoff/btc_channel_9600.toml``, ``signoff/btc_top_9600.toml``), every
own check with its broken copy, a power run on the partition's layout before
leakage recovery, and the grade's hand-off views with their read-back check.
Its outline check and its power comparison read release 1.1's layouts and
power runs. After ``make signoff`` in the same checkout it takes them from
there. Alone, it builds release 1.1's layouts and runs only the sign-off
command's power check on them (``make release-1.1-power``, into
``build/signoff/LEVEL.power/``), and ``make signoff`` run after it in the same
checkout finds both levels' layouts up to date.

ECO on the routed layout
------------------------

Late fixes are made by the ECO stage (``flow/eco.tcl``), which ``make`` runs
on each level after routing and which saves its own database
(``build/<level>/eco.odb``). It extracts the routed layout at SS and FF,
repairs setup, hold, slew, capacitance and fanout misses in every mode that
the flow times, routes the changed nets, routes again the nets of any router
violation that is left, fills the rows and checks the routing once more.
Only the nets that it changes are rerouted, so a late fix does not send the
level back to placement. Its margins are ``ECO_SETUP_MARGIN`` and
``ECO_HOLD_MARGIN`` (5 ps each) in the level's settings.

The stage writes what it changed to ``build/<level>/reports/eco_changes.rpt``:
the slack of each scene before (the routing stage's extraction) and after, and
the cells that it added, removed and resized, by master. The final stage and
every view read the ECO's database.

Functional ECO
--------------

A change of function after the RTL freeze is made on the frozen layouts, so
that ``make`` still rebuilds the frozen design. The set-base invalidation is
the one such change (``eco/base_invalidate/``). ``make eco-base-invalidate``
copies the RTL into ``build/base_invalidate/rtl/``, applies ``rtl.patch`` to
the copy and synthesises it. ``target.tcl`` turns that netlist into a target
with the frozen layout's register masters and scan chains, and ``layout.tcl``
has the frozen partition's routed database take it on, keeping every cell and
wire that still serves. The new clock gate gets the old base gate's leaf,
its cell and a copy of its tree buffer. The stage routes the change, repairs its timing on
extracted wires, fills, checks and writes ``reports/change.rpt``. The top's
layout is not changed, and its GDS is merged again with the changed
partition's.

``make eco-base-invalidate-signoff`` runs the sign-off command on
``signoff/btc_channel_base_invalidate.toml`` and then on
``signoff/btc_top_base_invalidate.toml``. Both have the same limits and
settings as the frozen design. The partition's has a ``[frozen]`` table
against the frozen layout's DEF and goals on the size of the change (at most
150 cells added, 40 removed and 20 moved). The top's has no ``[frozen]``
table, because the command refuses a start equal to the final layout, and a
goal holds its placed cells at the frozen top's count. Their run lists hold
``+test=base_invalidate`` (Verification document). Its run record is
Set-base invalidation by ECO.

The own checks run on the changed layouts through targets named
``eco-CHECK`` (``make eco-channel-scan-check``, ``eco-top-reset-check``,
``eco-flat-timing`` and so on, each with its ``-bad`` copy). The layout
check reads the frozen placement for the utilisation at placement, since the
change is made on the routed layout. The flat checks read the netlists and
parasitics of the two ECO sign-off runs.

Own checks
----------

Each check fails on a missing or unreadable input, a crash or a time-out,
and each has a driver that breaks a copy of its input and passes only if the
check then fails for that fault.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Limit
     - Broken copy
   * - ``floorplan_check`` (``make channel-layout-check``,
       ``top-layout-check``)
     - reads the routed and placed DEF: utilisation of cells, taps and
       macros over the core, macros and halos, pin sides, layers and order,
       the top's channels, spine and south strip, scan chain structure, and
       the SLVT share
     - partition utilisation 48 to 56%, channels 12 um, SLVT 35% of area and
       of cells
     - a pin moved to another edge, two bus bits swapped, lanes mixed, cells
       renamed to SLVT masters, a partition moved to widen a channel, a
       memory pin moved off its partition pin
   * - ``scan_shift_check`` (``make channel-scan-check``,
       ``top-scan-check``)
     - simulates the routed netlist (with the partition's at the top) in
       shift and flushes a pseudo-random pattern through every chain
     - every chain delivers the pattern with the length that the stitch's
       chain list gives and the polarity that the netlist gives, with no X
     - one flop's scan input moved to skip it
   * - ``reset_state_check`` (``make channel-reset-check``,
       ``top-reset-check``)
     - simulates the routed netlist in four states from X with the clocks
       running, holds every reset for its minimum length and samples the
       outputs for 400 ns after the release
     - no output is X or Z other than the data buses (``*_data``,
       ``*_wdata``, ``*_rdata``, ``*_addr``, ``*_id``, ``scan_out``), which
       are noted only. The partition's 7 and the top's 30 control outputs
       are judged and listed.
     - the driving flop of one control output loses its reset, and so does
       that of a write-data valid strobe (inside the partition at the top)
   * - ``flat_timing`` (``make flat-timing``)
     - times the top with its four partitions flat, in every mode at SS and
       FF, from both levels' sign-off netlists and SPEF joined at the
       partition pins
     - no negative setup or hold slack
     - one cell behind a partition input slowed by 1000 ps
   * - ``clock_tree_check`` (``make clock-tree-check``)
     - measures from the same flat sessions the late arrival of the rising
       edge at every register and SRAM clock pin
     - ``ch_clk`` of each partition from its pin through the clock switch,
       350 ps insertion and 80 ps skew at both rates; ``core_clk`` from the
       top's pin to every sink of both levels, 600 ps and 100 ps; the slew
       at every tree pin where an SDC limits clock slew (none does)
     - one sink's clock wire delayed by 200 ps
   * - ``layout_targets`` (``make layout-targets``, ``eco-layout-targets``)
     - reads both levels' sign-off figures, the flow's hold reports, the
       top's DEF for the number of partitions, and the clock tree check's
       figures; ``make layout-cells`` before it reports the cells that the
       layout adds by kind, the hold cells by endpoint and the power by group
       (``build/LEVEL/reports/layout_cells.rpt``)
     - hold cells over all levels 5,000, placed cells 115,000, each level's
       standard cells' power (``power_mw`` less ``macro_power_mw``) at most
       release 1.0's, setup +20 ps and hold +4 ps at each level, IR drop
       0.9% and 1.8%, flat ``ch_clk`` insertion 330 ps, ``core_clk`` 600 ps
       and 100 ps, die areas unchanged; the SLVT share is printed
     - one broken input for each kind of target: too many hold or placed
       cells, more power, less setup slack, a late ``ch_clk`` tree, a missing
       figure and a missing file, and a partition with every RVT cell made
       SLVT
   * - ``outline_check`` (``make grade-9600-outline-check``)
     - compares each LPDDR5X-9600 layout with release 1.1's layout of the
       same level
     - equal design name, units and die area, equal pins with the same
       direction, layer, shape, place and orientation, the same pin order on
       every edge, and at the top every partition and SRAM with the same
       master, place and orientation
     - a pin moved by one track, two pins of one edge swapped, the die grown,
       a pin removed, and at the top a partition and an SRAM moved, each
       with the difference named; and files that cannot be read
   * - ``clock_switch_check`` (``make clock-switch-check``)
     - simulates the channel's clock switch with ``mem_hi_clk`` at 937.5 ps
       (frozen RTL) and at 833.3 ps (the grade's RTL) against 1250 ps, with
       the kit's models of the gate and merge cells and no delays. Switch
       cases cover 34 phases of ``mem_lo_clk``, 8 select times and a switch
       each way. Reset cases assert ``ch_rst_n`` for 32 ns in steps of
       125 ps from two ``mem_hi_clk`` periods before the select change to
       12 ``mem_lo_clk`` cycles after it, in both directions and at 6
       phases of ``mem_lo_clk`` (over 1,600 cases), with the select cleared
       as the transfer engine clears it.
     - every ``ch_clk`` phase at least half the faster period (468.75 ps,
       or 416.65 ps for the specification's 416.7 ps), no glitch,
       ``ch_clk`` following the new source within 12 ``mem_lo_clk``
       cycles, and ``lo_active`` changing once, after the new source runs.
       After a reset ``ch_clk`` runs on ``mem_hi_clk`` within 12 cycles
       and stays there.
     - a switch without the handshake between the enables, a plain AND in
       place of the clock gate, a plain multiplexer, a full-rate side that
       takes the reset itself, a reduced-rate gate that ignores the reset,
       a reduced-rate gate that never opens, and a ``lo_active`` that
       follows the select

   * - ``spare_check`` (``make spare-check``, ``eco-spare-check``,
       ``grade-9600-spare-check``)
     - reads the placed and the final DEF, the cell LEFs, the scan chain
       list and the room report of ``flow/spare_room.tcl`` (Design plan,
       Spare cells)
     - every cluster complete with the mix of ``SPARE_CELLS``, spare and tie
       cells 1 to 2% of the other placed cells, every spare input on a tie
       net of its own cluster that reaches nothing else, every spare output
       open, no spare in a chain, every spare at its master and place from
       placement on, the ECO's spares equal to the frozen layout's, and every
       register group within its reach of a complete cluster unless listed
       in ``SPARE_OUT_OF_REACH``
     - 24 to 26 copies: a spare removed, the share pushed over 2% and under
       1%, inputs opened or moved to another cluster's or level's tie, a tie
       net joined to a port or a design pin, outputs joined, a spare flop in
       a chain, spares moved, resized, removed and added after placement,
       the reference moved, a reach cut, a register unknown, a group in one
       file only, a listed group dropped, and unreadable files
   * - ``constraint_check_bad`` (``make LEVEL-constraint-check-bad``)
     - breaks the placed database three ways and runs the flow's constraint
       check after placement, which exempts a spare flop's clock pin held by
       its own cluster's tie cell and nothing else
     - the check must fail on each copy and pass on the restored database
     - a real register with its clock on a spare tie, a real register with
       its clock open, a spare flop on another cluster's tie

The placed cells, slack and IR drop are also goals of the sign-off
configurations, so the command itself fails a level that misses them. The
placed-cell goals count the spare cells, and the layout targets count the
115,000 placed cells without them and report the spares and the utilisation
with and without them. The scan check also counts the scan flops outside the
chains, which must all be spare flops; a copy with a spare flop renamed
must fail it.

``make signoff-9600`` runs the same checks on the LPDDR5X-9600 layouts
(``grade-9600-...`` targets), with the layout targets at the grade's
baseline: setup +17 ps, the SLVT share at most 35% of each level's cells,
and the standard cells' power reported against release 1.1's by threshold
voltage, before and after leakage recovery. The flat timing and clock tree
checks share one set of flat sessions at each design.

The scan and reset checks run the simulator with zero delays, so they show
the chains' order and the reset structure, not shift timing, which the
sign-off command's shift mode judges.

Results
-------

The results of the last ``make signoff`` are in the run record Release 1.1,
with the commit that they come from. What misses its target is
listed in ``signoff/pending`` with its figure and cause.
