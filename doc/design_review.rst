Design review
=============

The design was reviewed twice, and its set-base ECO, its LPDDR5X-9600
grade, its spare cells and its clock switch repair once each, by working concrete cases through it and recomputing its
budgets. Each row below is a fault that a
case showed, with the change that followed or the reason for none. The
covering runs are named as in the Verification document, where you will find
what each run drives and checks. A check that has not run yet is marked
planned.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Fill beats arrive one per ``ch_clk`` cycle with no ready, but a line
       in one line SRAM needed four writes. Back-to-back fills overran the
       beat register and cached wrong bits.
     - high
     - The ways are interleaved across both line SRAMs by word parity. Each
       beat writes one word into each SRAM in the same cycle, so a line
       takes two write cycles and one beat register is enough.
     - * partition bench, ``misses`` (fills back to back at full port
         rate)
       * Murphi pipeline model
   * - 2
     - Read data had no identifier, so a controller that returned line Y
       before line X put Y's bits under X's tag.
     - high
     - A 3-bit fill identifier is carried on ``mem_cmd_id`` and
       ``mem_rdata_id``, and fills may return in any order.
     - * partition bench, ``misses`` (fills out of order and interleaved)
       * Murphi message model
   * - 3
     - A flip waiting at issue for an uncached line held the whole channel
       for a memory round trip, and the ingress queues did not recover at
       full rate.
     - high
     - Flips park on their line's entry as lookups do, and only requests to
       that line wait.
     - * partition bench, ``flips`` (flips to lines that are not cached)
       * top bench, ``flips``
   * - 4
     - A fill to the same set could evict a line that a flip was modifying
       or reading for write-back. Wrong bits were written to memory and the
       flip was reported done.
     - high
     - The victim way is reserved when the fill issues and is not a way held
       by a live entry. A flip's entry keeps its way until the write-back
       register is loaded.
     - * Murphi pipeline model
       * partition bench, ``flips`` (a flip and two fills to one set)
   * - 5
     - A flip checked only fill entries and the pipeline stages. A lookup
       still parked after its entry was freed replayed after the flip and
       returned the new bias.
     - high
     - A line entry stays live until its last parked request has left
       compare, and every request to a live line parks on it in order.
     - * Murphi pipeline model
       * partition bench, ``flips`` (a flip behind lookups parked on one
         page)
   * - 6
     - ``core_rst_n`` in mid-traffic left half-sent write-backs and late read
       beats at the controller, which then corrupted the next transfer.
     - high
     - A per-channel ``ch_rst_n``, shared with the controller, resets the
       transfer engine. ``core_rst_n`` leaves the engine running, so it
       finishes a started write and drops stale read data by identifier.
     - * partition bench, ``core_reset``, ``reset_sweep``
       * top bench, ``reset_core``
   * - 7
     - Resetting the clock switch's enables with ``core_rst_n`` cut a
       ``ch_clk`` phase short and changed the controller's rate without a
       quiesce.
     - high
     - The switch resets only with ``ch_rst_n``, through synchronisers in
       its source domains, and returns to full rate by its glitch-free
       sequence.
     - * partition bench, ``reset_sweep`` (each reset during a rate
         change), with every ``mem_clk`` phase measured in every run
       * top bench, ``reset_channel``
   * - 8
     - The six-cycle hit bound cannot hold while fill writes, replays or
       flips take the SRAMs.
     - medium
     - The bound is stated with none of these pending, and the stall that
       each adds is stated.
     - * partition bench, ``hits`` (rate only)
       * a check of the six-cycle bound, planned
   * - 9
     - The switch's enable flops and the ``mem_hi`` and ``mem_lo`` reset
       synchronisers run on the PLL clocks. They could neither shift on
       ``scan_clk`` nor be left unclocked in ``scan_shift``.
     - medium
     - They stay off the chains and are listed in the Design plan. The
       ``scan_shift`` constraints define ``mem_hi`` and ``mem_lo``.
     - * sign-off ``constrained`` in ``scan_shift``, early check on the
         placed layouts
       * scan shift simulation of every chain, ``scan_shift_check`` at
         both levels (Sign-off)
   * - 10
     - Every full-rate ``ch_clk`` phase is 468.75 ps, under a literal bound
       of 469 ps.
     - medium
     - The bound is half the ``mem_hi`` period (469 ps rounded) and is
       measured with ``mem_hi`` at exactly 937.5 ps.
     - * partition bench, ``rate``
       * top bench, ``rate``
   * - 11
     - Lanes served only from the heads of their queues saturate near
       2.6 G/s on uniformly random channels.
     - medium
     - Each ingress queue is split into four 32-entry regions by channel,
       and the router matches lanes to partitions each cycle.
     - top bench, ``workload`` (rotating and random channels)
   * - 12
     - A top grid of north-south M7 straps fed at single bump points drops
       far more than its 2.0% share.
     - high
     - The top is fed at every crossing of its M7 straps with the chip's M8
       straps, at the pitch given in the Integration notes.
     - sign-off ``ir`` at both levels (partition 0.49%, top within its
       2.0%; run record First full sign-off)
   * - 13
     - The throughput figures hold only for traffic that hits. A lane that
       steps one granule per request misses every time.
     - medium
     - The measurement window keeps each channel's pages in its 128 cached
       lines with no flips, and full rate is stated to hold to about 2%
       new-line misses.
     - top bench, ``workload``, which prints its miss rate
   * - 14
     - Setting ``PARKED_LOOKUPS`` only to reach a cell count could leave it
       too small for the miss rate.
     - medium
     - The legal range of 16 to 48, chosen by cell count, stands. The Design
       plan derives a functional minimum of 6, which every legal value
       meets.
     - partition bench, ``flood``
   * - 15
     - Two-port Liberty was to be generated from single-port views, with the
       wrong pins and one clock, although the kit ships Liberty for both
       fakeregfiles.
     - medium
     - The kit's fakeregfile LEF and Liberty are used, and only the
       simulation models are written.
     - sign-off ``macros`` at both levels (run record First full
       sign-off)
   * - 16
     - With every parked slot in use, a lookup that missed at compare had
       nowhere to park, and replays could not get past it.
     - medium
     - A new lookup issues only with a parked slot reserved for it.
     - * Murphi pipeline model
       * partition bench, ``flood``
   * - \-
     - On a device lane the response's tag low byte is the lane's sequence
       number, not the requester's.
     - low
     - Not changed. The 46-bit channel word cannot carry the page, the whole
       tag and a reorder slot. A mismatch is answered in order with status 2
       and sets a sticky error bit and a counter.
     - top bench, ``errors``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 17
     - A channel reset lost a flip that had been reported done. The
       controller had taken the write-back and then lost it at
       ``ch_rst_n``.
     - high
     - A write-complete pulse, ``memK_wdone``, was added. The partition
       holds the line and withholds the done report until the pulse, and
       after ``ch_rst_n`` it issues write-backs again before fills.
     - * partition bench, ``ch_reset``
       * top bench, ``reset_channel``
       * Murphi message model
   * - 18
     - Asynchronous resets cleared part of the ``ch_clk`` domain while the
       rest went on sampling it, so the engine could capture half a line
       address.
     - high
     - Where a reset clears only part of the ``ch_clk`` domain, its
       assertion is synchronised as well and applied as a timed synchronous
       reset. The interface between the two parts is blocked meanwhile.
     - * partition bench, ``reset_sweep``
       * sign-off ``crossings``, on the placed layouts
   * - 19
     - One stalled host response lane blocked every lane through the shared
       output FIFO. A requester that stalled one lane while it waited for a
       response on another was deadlocked. A single arbitrated response path
       also saturates near 2.6 G/s.
     - high
     - Responses are queued by lane behind each output FIFO. A host lookup
       is accepted only with response space reserved at the top (at most 32
       outstanding per host lane), as reorder slots do for device lanes.
     - * top bench, ``backpressure``
       * top bench, ``workload``
   * - 20
     - The rate switch changed the controller's clock without its
       agreement.
     - high
     - ``memK_rate`` is a request and ``memK_rate_ack`` its acknowledge. The
       clock switches only after the acknowledge, and commands resume while
       the controller holds its ready signals low until retraining ends.
     - * partition bench, ``rate``
       * top bench, ``rate``
       * Murphi message model

Protocol model findings
-----------------------

The Murphi models found two more hazards after the reviews. The Protocol
models document gives each one as a scenario that you can replay at the
partition ports.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 21
     - A line could be evicted once its flip had loaded the write-back
       register. A refill that reached the controller ahead of the
       write-back read the old bits, and a later lookup returned the old
       bias.
     - high
     - A write-back command always goes ahead of any fill command, at all
       times and not only after ``ch_rst_n`` (Partition, Memory port).
     - * Murphi message and pipeline models
       * partition bench, ``flips`` (a line evicted and filled again while
         its write-back waits for ``wdone``)
   * - 22
     - After ``core_rst_n`` the transfer engine completes a write-back that
       it holds. A lookup taken before that write's ``wdone`` could see the
       bit of a flip that was never reported done, and a ``ch_rst_n`` that
       then dropped the write returned the page to its old bias.
     - high
     - After the tag clear, issue and the input FIFO stay held until the
       carried write-back has its ``mem_wdone`` or ``ch_rst_n`` has cleared
       the engine (Partition, Resets).
     - * Murphi message model
       * partition bench, ``core_reset`` (reset during a write-back)
       * a bench check that ``req_ready`` stays low while ``wdone`` is
         held, planned

Review of the set-base ECO
--------------------------

The ECO that makes a set-base empty the cache changes the partition's
behaviour, so it was reviewed in the same way, from the requirements, the
plan, the Interface specification and the patch. Ten further cases (fills,
parked words, flips and rate changes around the command, each reset in the
drain and in the sweep, two set-bases back to back, a full output FIFO)
showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 23
     - Eight misses issue, then a set-base. The set-base is answered at
       respond, while the eight fills are still to be sent on the old base,
       so the old table is read after the answer, against a first draft of
       the specification.
     - medium
     - The set-base is answered as a completion, once its base is taken,
       so the old table is read no more after the answer (Partition,
       Commands). The top does not report set-base answers, so the
       specification names a flip counted done as the sign for software.
     - * partition bench, ``base_invalidate`` (misses just ahead of a
         set-base)
       * a temporary monitor in a hand-run copy: no fill after any set-base
         answer used another base, in ``base_invalidate``, ``moves`` and
         ``commands``
   * - 24
     - The Partition document did not describe the drain and the sweep, or
       the stall that they cost.
     - low
     - Described (Partition, Commands).
     - * document only
   * - 25
     - A ``core_rst_n`` that falls just before a fill is loaded. The bench
       stops accepting the old base at once, while the pipeline sees the
       reset only after its synchroniser, so a legal fill on the old base is
       flagged.
     - low
     - A weakness of the bench, listed in the Verification document. The
       bench was not changed.
     - * none; seen in a directed probe only

Review of the LPDDR5X-9600 grade
--------------------------------

The grade changes constraints, synthesis and layout, not the RTL, so it was
reviewed from the grade's budgets in the Design plan (LPDDR5X-9600 speed
grade), the base grade's paths at 833.3 ps, and the layouts as they came.
Each covering run is named by its make target or sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 26
     - The base grade's paths at 833.3 ps. Release 1.1's worst partition
       paths (the line table's ``count[35]`` behind six ``FAx1`` cells and
       ``beat_id[0]`` to ``snapshot[13]``) had about +45 ps at 937.5 ps and
       needed about 110 ps more.
     - high
     - Synthesis for the grade's clock with SLVT offered builds these
       paths faster itself (its estimate meets 833 ps with 4 ps to spare).
       The routed partition has +27.1 ps after the ECO stage. Adder
       settings and useful skew were not needed and were not tried.
     - * ``signoff/btc_channel_9600.toml``, ``slack``
       * ``make grade-9600-flat-timing``
   * - 27
     - The grade's netlist is 0.4% larger, so the outline's sizing rule
       made the partition one 0.432 um step wider, which moved every pin and
       every partition of the top.
     - high
     - The grade takes release 1.1's outline as a frozen ``DIE_AREA``.
     - * ``make grade-9600-outline-check`` and its broken copies
   * - 28
     - The grade's logic at the base density of 0.62 overflowed global
       routing at 18 gcell edges of the line table, and at 0.60 and 0.58 in
       the frozen outline.
     - medium
     - The grade places at 0.57 (``flow/btc_channel_9600.cfg``).
     - * the partition's route stage, which fails on any overflow
   * - 29
     - The memory input paths at 403.3 ps. The read data's port buffer is
       an HB4 delay cell for hold, about 100 ps at SS, so the port paths
       bind at the grade before the hit path does.
     - medium
     - None. They meet with +24.0 ps at sign-off (``mem_rate_ack`` to
       ``rate_state[0]``). A plain buffer would give back about 70 ps of
       setup at the cost of hold cells on 260 bits.
     - * ``signoff/btc_channel_9600.toml``, ``slack``
   * - 30
     - Leakage recovery swapped the forwarded clock's port buffer on
       ``mem_clk`` to RVT. That moved the memory port's reference and took
       13.7 ps from a port path that the swap's own check did not see.
     - high
     - Cells that any clock passes are left alone, and the recovery checks
       the slack of each swapped cell's drivers too. It fails the stage if
       the worst setup slack falls more than 1 ps under its margin.
     - * the leakage stage's own check
       * ``signoff/btc_channel_9600.toml``, ``slack``
   * - 31
     - The testbench and its memory controller model are written for
       937.5 ps and check a shortest ``mem_clk`` phase of 468.75 ps, so the
       locked bench cannot run the grade's clock, and sign-off takes power
       only from the design's own bench.
     - medium
     - The grade's bench is the locked one with only the full-rate period
       set to 833.3 ps (``checks/grade_bench``). The locked bench runs
       beside it as an extra bench at 937.5 ps.
     - * ``signoff/btc_channel_9600.toml`` and ``btc_top_9600.toml``,
         ``bench`` and ``power``
   * - 32
     - The shortest ``ch_clk`` phase at a rate switch is half of 833.3 ps,
       416.65 ps, which the specification rounds to 416.7 ps.
     - low
     - None. The switch passes only whole phases of either source.
     - * ``make clock-switch-check`` (2,152 cases at 833.3 ps, of source
         phase, select time and ``ch_rst_n`` time, both ways) and its seven
         broken switches
   * - 33
     - SLVT cells on short paths would take hold margin at FF.
     - medium
     - Registers, the clock tree and the hold delay cells stay RVT and LVT,
       and leakage recovery only slows cells. Hold at sign-off is +8.0 ps
       in the partition.
     - * ``signoff/btc_channel_9600.toml``, ``slack``
       * ``make grade-9600-flat-timing``

Review of the spare cells
-------------------------

The spare cells were reviewed with the metal-only ECO that will use them in
mind, from the released layouts and the Design plan (Spare cells). Rows 34
to 38 are the faults found in the plan before it was built, and rows 39 to
44 came from the layouts as they were built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 34
     - A check of the changed layers of a metal-only ECO that took every
       layer that a cell draws as a base layer would fail a correct fix,
       because every kit cell draws V0 and M1 and some draw V1 and M2, and
       joining a spare pin changes V1 and M2 at the pin.
     - high
     - Base layers are those below M1 by layer number (wells, diffusion,
       gates, contacts, V0). Each instance's master, place and orientation is
       compared apart, and M1 and up are listed as metal changes.
     - * planned: the changed-layer check of the first metal-only ECO, with
         a moved-cell copy that must fail
   * - 35
     - The set-base ECO takes on a netlist synthesised from RTL, which holds
       no spares, and its take-on keeps only cells that serve, so it would
       strip every spare from the hand-off partition and break its
       ``cells_removed`` goal of 40.
     - high
     - The ECO's target netlist carries every spare and tie cell of its
       start layout and their tie nets by name
       (``eco/base_invalidate/registers.tcl``, ``target.tcl``). The take-on
       removed 23 cells, none of them spares.
     - * ``make eco-spare-check`` (rule same as reference) and its broken
         copies
       * ``signoff/btc_channel_base_invalidate.toml``, goal
         ``cells_removed``
   * - 36
     - The sign-off goals on placed cells (partition at most 19,000, ECO top
       exactly 36,645) count spares, so 216 partition spares take 18,804
       cells to 19,020 and fail the goal.
     - medium
     - Each level's goal is its share of the 115,000 target plus exactly
       its spares: 19,416 for a partition and 38,578 for the top, whose shares
       of 19,200 and 38,200 hold the set-base ECO's partition. The ECO
       top's exact goal is the frozen top's count, spares included,
       because the frozen top is a new layout. The 115,000 target of the
       layout targets counts no spares.
     - * sign-off goals of every configuration
       * ``make layout-targets``
   * - 37
     - A spare flop with a tied clock is an unclocked register to the
       flow's own constraint check after placement, which would stop every
       build and CI.
     - high
     - The check exempts a clock pin of a cell named as a spare flop only
       where a tie cell of its own cluster alone drives it
       (``spare_clock_pin`` in ``flow/common.tcl``).
     - * ``make channel-constraint-check-bad`` and the other levels': a real
         register on a spare tie, a real register with its clock open and a
         spare flop on another cluster's tie all fail
   * - 38
     - A reach derived from the margin alone ignores the spare gate's own
       delay (about 50 ps at SS) and the clock gate's earlier capture, so a
       fix could use all of it and end below the goal.
     - medium
     - The room of each register group is its slack at SS, over its data
       pins and the enable pins of its clock gates, minus the margin and one
       measured spare stage, and the reach prices the wire out and back.
       Groups with no room, or out of reach, are listed with how a fix there
       is made.
     - * ``flow/spare_room.tcl``, ``checks/spare_check`` rule reach
       * planned: the first metal-only ECO's timing before and after
   * - 39
     - Spares placed after the timing-driven placement overflowed global
       routing on one gcell edge in the base partition and on three in the
       LPDDR5X-9600 partition, at its known hot spot near (55, 23) um.
     - medium
     - The spares are legalised and held ahead of the timing-driven
       placement, and each cluster takes the bin with the least cell area
       and routing demand near its centre. Every layout routes clean.
     - * each level's route stage, which fails on any overflow
   * - 40
     - One tie cell for every input of a cluster drives 30 inputs, over the
       fanout limit of 24, and repair would buffer the tie net.
     - low
     - Two tie cells of each level per cluster (at most 15 inputs each), and
       the tie nets are dont_touch.
     - * ``checks/spare_check`` rule tied inputs (loads reported)
   * - 41
     - A cluster centre sited over the register file's SRAMs found no free
       bin within its 10 um search, which stopped placement.
     - low
     - The search widens by its radius up to three times before it fails.
     - * the placement stage
   * - 42
     - A group is measured from the centre of its registers, so a fix at a
       far register of a large group can need more than the group's reach
       (the base top's farthest register lies 49 um from a cluster).
     - low
     - None. The report gives each group's farthest register beside its
       centre, and the first step of a fix is to time it with the cluster
       that it would use.
     - * ``spare_check.rpt`` of each level
   * - 43
     - The spares change the placement, and the top's flow setup slack moved
       by up to 20 ps between siting choices, which moves every group's room
       with it.
     - low
     - None. The room and the out-of-reach lists are derived per layout and
       grade (``SPARE_OUT_OF_REACH`` in the level's settings), and the check
       fails when a layout no longer matches its list.
     - * ``checks/spare_check`` rule reach at each level and grade
   * - 44
     - The kit's FF libraries are characterised at 0 C, so leakage read at
       FF is below TT, and a leakage budget set at FF would miss the hot
       corner.
     - low
     - Leakage is reported at FF and at SS (100 C), where it is 8 to 12
       times TT.
     - * ``make grade-9600-layout-cells``

Review of the clock switch repair
---------------------------------

The repair was reviewed from the switch, its plan and its rules alone, by
working switches, resets and select changes through it, with synchronisers
one edge early or late. Resets at every point of a switch,
two resets back to back, start-up from X and scan mode gave no fault.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 45
     - A ``select_lo`` that returns to 0 on the third ``ch_clk`` edge after
       it rose can be seen high on ``mem_lo_clk`` together with
       ``hi_enable`` low, so both gates open and ``ch_clk`` gets a low phase
       of 25 ps (2.65 ps at 833.3 ps). 37 and 40 of 2,400 select-pulse
       cases failed.
     - medium
     - None. The transfer engine changes ``select_lo`` only in its
       acknowledge step and holds it until ``lo_active`` follows, and its
       reset goes through the reduced-rate side first, so the channel
       cannot make the pulse. A switch that takes the select only through
       one grant from the full-rate side would close it, at the cost of a
       slower switch back to full rate (Design plan, Clock switch).
     - * none in the project. The review's own reset sweep, with the
         engine's select register launched 0 to 300 ps after each edge,
         gave no fault in 5,280 cases.
   * - 46
     - The switch check launches ``select_lo`` with no delay after a clock
       edge and holds every select for 24 slow cycles, so it cannot show
       row 45.
     - low
     - None, since the engine cannot make the pulse. The check's reset cases
       clear the select as the engine does.
     - * ``make clock-switch-check``
