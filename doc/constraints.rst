Constraints
===========

Orihuela-BTC is timed in three modes, ``func_full``, ``func_reduced`` and
``scan_shift``, on one layout and one clock tree at each level. Every mode of
every level has its own SDC file, and each level has one more file for the
implementation flow. Times are in ps and capacitances in fF, the units of the
ASAP7 libraries.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``sdc/btc_channel/func_full.sdc``, ``func_reduced.sdc``,
       ``scan_shift.sdc``
     - the partition's sign-off modes
   * - ``sdc/btc_channel/functional.sdc``, ``common.sdc``
     - sourced by the partition's mode files
   * - ``sdc/btc_channel/grade.sdc``
     - the full rate's period, setup uncertainty and memory port budgets of
       each speed grade, sourced by the mode files
   * - ``sdc/btc_channel/flow.sdc``
     - the partition's synthesis, placement, clock tree and repair
   * - ``sdc/btc_channel/views.sdc``
     - the partition's timing views for the top
   * - ``sdc/btc_top/...``
     - the same set for the top, without views

Each mode file defines its clocks, uncertainty and case analysis, and then
sources the shared files for derates, drive, load and the exceptions. Port
delays come last, because the sign-off procedure ``at_mean_arrival`` reads the
clocks, the case analysis and the loads. Before the clock tree is built it
returns the clock alone, and afterwards it adds the register nearest the
mean clock arrival as the reference pin.

Clocks
------

The partition's registers run on ``ch_clk``, which the clock switch
(``u_clock_switch``) takes from ``mem_hi`` at full rate and from ``mem_lo`` at
reduced rate. ``ch_clk`` is created as a generated clock on the output of the
switch's merge cell, ``u_clock_switch/u_merge/Y``. You need it there because
the timer passes a clock through a clock gate whose enable is held low, so
without it both sources would reach every channel register. The generated
clock stops the other source at that pin. The forwarded copy on ``mem_clk``
is a second generated clock, ``ch_clk_out``, and every memory port signal is
timed against it.

Clock names begin with their family name (``ch_clk``, ``core_clk``,
``mem_hi``, ``mem_lo``, ``reg_clk``, ``scan_clk``), because the locked limits
match clocks by these names.

.. list-table:: Partition clocks
   :header-rows: 1

   * - Clock
     - Source
     - ``func_full``
     - ``func_reduced``
     - ``scan_shift``
   * - ``mem_hi``
     - port ``mem_hi_clk``
     - 937.5
     - 937.5
     - 937.5
   * - ``mem_lo``
     - port ``mem_lo_clk``
     - 1250
     - 1250
     - 1250
   * - ``core_clk``
     - port ``core_clk``
     - 1000
     - 1000
     - not defined
   * - ``scan_clk``
     - ports ``scan_clk`` and ``core_clk``
     - not defined
     - not defined
     - 10000
   * - ``ch_clk``
     - ``u_clock_switch/u_merge/Y``
     - from ``mem_hi``
     - from ``mem_lo``
     - from ``scan_clk``
   * - ``ch_clk_out``
     - port ``mem_clk``
     - from ``ch_clk``
     - from ``ch_clk``
     - from ``ch_clk``

In ``scan_shift`` the top's test clock mux feeds the tester clock to the
partition's ``core_clk`` pin as well, so one clock, ``scan_clk``, is created on
both pins. ``mem_hi`` and ``mem_lo`` stay defined in shift because the switch's
enable flops and their reset synchronisers remain on the memory clocks and
are left off the scan chains.

.. list-table:: Top clocks
   :header-rows: 1

   * - Clock
     - Source
     - ``func_full``
     - ``func_reduced``
     - ``scan_shift``
   * - ``core_clk``
     - port ``core_clk``
     - 1000
     - 1000
     - not defined
   * - ``reg_clk``
     - port ``reg_clk``
     - 10000
     - 10000
     - not defined
   * - ``mem_hiK``
     - port ``memK_hi_clk``
     - 937.5
     - 937.5
     - 937.5
   * - ``mem_loK``
     - port ``memK_lo_clk``
     - 1250
     - 1250
     - 1250
   * - ``ch_clk_outK``
     - port ``memK_clk``
     - from ``mem_hiK``
     - from ``mem_loK``
     - from ``scan_clk``
   * - ``scan_clk``
     - port ``scan_clk``
     - not defined
     - not defined
     - 10000

At the top the partitions are hard macros timed by their Liberty views, so
``ch_clk_outK`` reaches ``memK_clk`` through the arc that the view of
``u_channelK`` gives from ``mem_hi_clk`` or ``mem_lo_clk`` (``scan_clk`` in
shift) to ``mem_clk``. The top reads one view per corner for all three modes,
so the view must hold the arcs of every mode. You write it from
``views.sdc``, which creates the four pin clocks and no channel clock and
holds neither switch gate closed. The flow writes them from the routed
partition, with extracted wires and propagated clocks, in one session for
each corner, so every arc carries the partition's own clock insertion and
the ``core_clk`` pin carries its clock tree path. The top's ``flow.sdc``
keeps ``scan_clk`` logically exclusive with ``core_clk``, ``reg_clk`` and the
memory clocks, because without that the freed scan controls let placement
time a ``scan_clk`` launch through a view's shift arcs against a memory clock
capture, which showed as -2.7 ns on memory and scan-out ports. With
``views.sdc`` all three sources reach the channel
registers, and every memory pin has its checks and output arcs against
``mem_hi_clk``, ``mem_lo_clk`` and ``scan_clk``. Each top mode switches off
the arcs from the sources that it leaves idle (see Exceptions). The file
also carries the partition's derates, because the paths folded into the
view's setup and hold checks cannot be derated at the top.

Setup uncertainty is 28 ps on ``mem_hi`` and on ``ch_clk`` at full rate, 38 ps
on ``mem_lo`` and on ``ch_clk`` at reduced rate, 30 ps on ``core_clk`` and
300 ps on ``reg_clk``. In ``scan_shift`` every clock takes 300 ps. Hold
uncertainty is 10 ps on every clock in every mode. The generated clocks carry
the uncertainty of the rate that they follow.

Modes
-----

The modes differ only in their clocks and in the values held by case
analysis.

.. list-table::
   :header-rows: 1

   * - Pin
     - ``func_full``
     - ``func_reduced``
     - ``scan_shift``
   * - ``scan_mode``
     - 0
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 0
     - 1
   * - ``scan_clk``
     - 0
     - 0
     - clock
   * - ``core_clk``, ``reg_clk`` (top)
     - clock
     - clock
     - 0
   * - ``core_rst_n``, ``ch_rst_n``, and ``reg_rst_n`` at the top
     - free
     - free
     - 1
   * - ``u_clock_switch/u_gate_lo/u_icg/ENA`` (partition)
     - 0
     - free
     - free
   * - ``u_clock_switch/u_gate_hi/u_icg/ENA`` (partition)
     - free
     - 0
     - free

The gate that is held closed is the one whose source the mode does not use,
so the crossing analysis sees a switch with one live input. In shift,
``scan_mode`` already closes both memory gates inside the switch. The tester
clock is idle in functional use. In shift the functional clocks are stopped
at the top's test muxes and the tester holds every reset released. Neither
the resets nor ``scan_en`` keep one value in every mode.

Derates
-------

Every mode derates cells and nets by 5% early and late. The SRAM macros
(``fakeram7_64x21``, ``fakeram_256x128`` and ``fakeregfile_32x46`` in the
partition, ``fakeregfile_128x64`` at the top) have typical views only, so
their cell delays are derated by 10% early and late at every corner. The
partition's own views at the top are characterised per corner and take the
5% of the rest. Every figure that rests on the SRAM views is an estimate.

Port budgets
------------

A budget is the part of the cycle that the outside takes, given as the
maximum input or output delay. The minimum delay is 0 on every port, so hold
is checked with no help from outside. Each port is driven by
``BUFx2_ASAP7_75t_R``.

.. list-table:: Top ports, from the specification
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Load
   * - ``memK_*`` of channel K
     - ``ch_clk_outK``
     - 375 (full), 500 (reduced)
     - 4
   * - ``hostN_*``, ``devN_*``
     - ``core_clk``
     - 450
     - 4
   * - ``reg_*``
     - ``reg_clk``
     - 5000
     - 10
   * - ``scan_in``, ``scan_out``
     - ``scan_clk`` in shift
     - 5000
     - 10
   * - ``memK_*`` of channel K in ``scan_shift``
     - ``ch_clk_outK``
     - 5000
     - 4
   * - every other data port in ``scan_shift``
     - ``scan_clk``
     - 5000
     - 10

The partition's budgets are not locked. They follow from the top's as
below, and ``signoff/btc_channel.toml`` lists them as the partition's limits.

.. list-table:: Partition ports, derived
   :header-rows: 1

   * - Ports
     - Clock
     - Input budget
     - Output budget
     - Load
   * - ``mem_*``, ``func_full``
     - ``ch_clk_out``
     - 445
     - 400
     - 4
   * - ``mem_*``, ``func_reduced``
     - ``ch_clk_out``
     - 570
     - 525
     - 4
   * - ``req_*``, ``rsp_*``
     - ``core_clk``
     - 600
     - 600
     - 4
   * - ``mem_*``, ``scan_shift``
     - ``ch_clk_out``
     - 5000
     - 5000
     - 4
   * - every other data port in ``scan_shift``
     - ``scan_clk``
     - 5000
     - 5000
     - 4

In ``scan_shift`` the memory ports count from the forwarded clock as in the
functional modes, because the controller runs its side of the port on
``memK_clk``, which then carries ``scan_clk``.

Forwarded clock and hold at the memory port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The minimum delay of the memory inputs stays 0 ps. A controller's outputs can
change right after its own clock edge, so a larger minimum would ask it to
hold them for part of the tree's delay, which its designer cannot promise.
Hold is met on the partition's side instead, by taking ``mem_clk`` where the
port registers are clocked.

``mem_clk`` used to leave the switch ahead of the ``ch_clk`` tree, about
250 ps at SS before the port registers, and every memory input then needed
that lead as hold padding at FF. After the tree is built, the flow
(``flow/cts.tcl``) now connects ``mem_clk`` to the tree net within 60 um of
the port whose arrival, plus the port buffer and its wire (25 ps), comes
closest to the mean clock arrival at the registers. The clock pins stand
together at the centre of the south row, so the switch, the tree's root and
the tap sit beside the memory port registers. In the sign-off runs of
``525aac7`` and ``85b12a6`` (run record Closure of the margins, the memory
port's hold and the ECO stage):

.. list-table::
   :header-rows: 1

   * - Partition
     - ``mem_clk`` from the switch
     - ``mem_clk`` from the tree
   * - hold cells, all
     - 3,696 (271.8 um2)
     - 1,753 (104.1 um2)
   * - hold cells on the memory inputs
     - 1,599
     - 348
   * - placed cells, cell area
     - 22,365, 3,640.9 um2
     - 20,360, 3,462.3 um2
   * - power (sign-off workload)
     - 34.5 mW
     - 34.1 mW
   * - setup and hold slack at sign-off
     - +8.6 ps, +5.7 ps
     - +41.5 ps, +9.2 ps

The outputs now leave with their clock. Release 1.0 gave about one delay
cell to each of the top's memory output bits (731 cells in all), because the
router's hold repair also padded ends that already met the 10 ps margin. With
the repair padding only ends that miss the margin, the outputs need none.

The read data's port buffers are HB4 delay cells (``PORT_DELAY_PORTS`` in
``flow/btc_channel.cfg``), which the repair leaves alone. Each bit needs a
port buffer anyway, and as a delay cell it gives about 40 ps at FF, so the
fill beat register, whose clock gate puts it about 8 ps after the registers'
mean arrival, holds without further cells. The setup cost is about 40 ps at
SS on paths that have over 400 ps to spare. In the sign-off runs of release
1.0 and of the layouts after it (run record Area recovery on the frozen RTL):

.. list-table::
   :header-rows: 1

   * - Partition
     - Release 1.0
     - Delay cells as port buffers
   * - hold cells, all
     - 1,753
     - 60
   * - hold cells on the memory inputs
     - 348
     - 0

The memory pins of partition K lie directly above the top's ``memK_*``
ports, so the wire between them is a few micrometres long. What the top adds
is one port buffer on each signal and one on the forwarded clock. At the
slow corner ``BUFx2_ASAP7_75t_R`` takes 31 to 37 ps into 2 to 4 fF, which is about
35 ps with the 5% derate.

* An input reaches the partition pin one buffer after the top's port, and
  the partition's reference, its own ``mem_clk`` pin, lies one buffer ahead
  of ``memK_clk``. The input budget is therefore 375 + 35 + 35 = 445 ps at full
  rate and 500 + 70 = 570 ps at reduced rate.
* An output is delayed by its buffer and its reference by the clock's
  buffer, so the two cancel. The partition takes the top's budget plus 25 ps
  for their mismatch, 400 ps and 525 ps.

The request and response pins are driven and sampled by the top's
registers in the spine. From the spine to the north edge of partition 0 or 3
the wire runs about 240 um along the band, so about 60% of the
``core_clk`` period is given to the top, 600 ps each way, and 400 ps is left
inside the partition.

Speed grades
~~~~~~~~~~~~

The memory controllers' speed grade sets the full-rate period, its setup
uncertainty and the memory port budgets, and nothing else. ``grade.sdc`` at
each level holds them in one table, and every mode file (and, at the top,
the flat timing's files in ``checks/timing``) takes them from it. The grade is
read from ``SPEED_GRADE``: the flow exports it from make
(``make grade-9600 ...`` sets 9600), and the sign-off configurations of the
grade set it as a variable of each mode. With none set, the table gives the
base grade, LPDDR5X-8533, so the release 1.1 files read exactly the figures
that they did before the table.

.. list-table:: Memory port budgets at full rate
   :header-rows: 1

   * - Grade
     - Period
     - Top, ``memK_*``
     - Partition inputs
     - Partition outputs
   * - LPDDR5X-8533
     - 937.5
     - 375
     - 445
     - 400
   * - LPDDR5X-9600
     - 833.3
     - 333.3
     - 403.3
     - 358.3

The reduced rate keeps 500 ps at the top and 570 and 525 ps in the partition
in both grades. The partition's grade budgets are derived as above, and
``signoff/btc_channel_9600.grade.toml`` lists them as the grade partition's
limits.

Exceptions
----------

Every exception has a comment right above it with its reason. Crossings and
asynchronous inputs keep a bound, which ``set_max_delay -ignore_clock_latency``
sets for setup together with ``set_false_path -hold``. No clock groups are
used. The only false paths between whole clocks are the hold checks between
``core_clk`` and ``ch_clk`` in the partition's functional modes.

.. list-table:: Partition
   :header-rows: 1

   * - Exception
     - Where
     - Bound
     - Reason
   * - ``create_generated_clock`` ``ch_clk``
     - ``u_clock_switch/u_merge/Y``
     -
     - only the selected source reaches the channel registers
   * - ``set_case_analysis``
     - as in Modes
     -
     - selects the mode
   * - ``set_max_delay``, ``set_false_path -hold``
     - from ``core_rst_n``, ``ch_rst_n``
     - 1000
     - asserted without a clock and released through a synchroniser in
       each domain
   * - ``set_max_delay``, ``set_false_path -hold``
     - to the ``D`` pin of every synchroniser's first stage
     - 800
     - the first stage samples a signal from another clock
   * - ``set_max_delay``, ``set_false_path -hold``
     - from ``scan_in``, to ``scan_out``, functional modes only
     - 1000
     - the chains carry nothing outside shift
   * - ``set_max_delay``, ``set_false_path -hold``
     - between ``core_clk`` and ``ch_clk``, both ways, functional modes only
     - 800
     - the two clocks are asynchronous, and the chain links between them
       carry data only in shift

.. list-table:: Top
   :header-rows: 1

   * - Exception
     - Where
     - Bound
     - Reason
   * - ``set_case_analysis``
     - as in Modes
     -
     - selects the mode
   * - ``set_max_delay``, ``set_false_path -hold``
     - from ``core_rst_n``, ``reg_rst_n``, ``ch_rst_n``
     - 5000
     - asserted without a clock and released through a synchroniser in
       each domain
   * - ``set_max_delay``, ``set_false_path -hold``
     - to the ``D`` pin of every synchroniser's first stage
     - 850
     - the first stage samples a signal from another clock
   * - ``set_max_delay``, ``set_false_path -hold``
     - from the register port's held access word and answer to the
       registers that take them
     - 850
     - the words are held still while the handshake's request and
       acknowledge cross
   * - ``set_max_delay``, ``set_false_path -hold``
     - from ``scan_in``, to ``scan_out``, functional modes only
     - 5000
     - the chains carry nothing outside shift
   * - ``set_disable_timing -from mem_lo_clk``
     - every ``btc_channel`` instance, ``func_full``
     -
     - the reduced-rate source drives no channel register at full rate
   * - ``set_disable_timing -from mem_hi_clk``
     - every ``btc_channel`` instance, ``func_reduced``
     -
     - the full-rate source drives no channel register at reduced rate
   * - ``set_disable_timing -from mem_hi_clk``, ``-from mem_lo_clk``
     - every ``btc_channel`` instance, ``scan_shift``
     -
     - the channel registers take the tester clock in shift

A synchroniser's first stage is found by its register name, ``stages[0]``,
which every ``sync_bit`` and reset synchroniser in ``rtl/common`` gives it. The
crossing bound is 85% of the fastest period that reaches the level's
synchronisers, 937.5 ps in the partition and 1000 ps at the top. This keeps
the bits of a Gray pointer within one destination cycle of each other. The
bounds on resets and scan ports are the specification's longest
``set_max_delay``, 1.0 ns in the partition and 5.0 ns at the top.

In the functional modes the resets and ``scan_in`` also get an input delay of
0 against ``core_clk``, ``ch_clk`` or ``reg_clk``. The delay only gives their
paths a start point, so that the timer reaches their endpoints, and the bound
above replaces its timing.

Some paths that these exceptions cover lie inside one clock. In
``func_full`` the rate select crosses from ``ch_clk`` to the switch's
``mem_hi`` synchroniser, and both clocks come from ``mem_hi``. In
``scan_shift`` every functional path is timed on ``scan_clk``. The signal
changes only while the switch changes source, or while ``scan_en`` holds every
flop on its scan input, so the path is never taken as a synchronous one.

At the top, the hold false paths to the ``D`` pins of synchroniser first
stages and to the registers that take the held register-port words are set in
``sdc/btc_top/common.sdc``, which every mode sources, so they also apply in
``scan_shift``. In shift ``scan_en`` is 1 and every scan flop captures its
scan input, so no value on ``D`` reaches a register in that mode. The reset
synchronisers, which stay off the chains, sample a constant 1. The hold check
at ``D`` is therefore not a path in shift, while the shift paths into the scan
inputs keep their own hold checks.

In the partition's functional modes every path between ``core_clk`` and
``ch_clk`` is bounded at 800 ps in both directions, and its hold check is
dropped. Apart from the synchroniser inputs, the only such paths are chain
links that pass from one clock tree to the other through a lockup latch. They
carry data only in ``scan_shift``, where both ends run on ``scan_clk`` and the
shift mode times them. Timed as functional paths on the routed partition, they
were the only slack failures (Partition clock tree and routing, in the run
records).

Implementation flow
-------------------

Each level's ``flow.sdc`` is ``func_full`` with ``scan_mode``, ``scan_en`` and
``scan_clk`` freed, and with ``scan_clk`` defined at 10 ns. Placement, clock
tree synthesis and timing repair then see both values of the scan controls
and the shift paths, which get their hold repair in the flow. The scan
controls take an input delay of 0 against ``core_clk`` and the level's bound,
because shift is judged in its own mode at sign-off.

The ``set_driving_cell`` lines must be left out of the SDC that the flow uses
to write the partition's timing views, because the view writer would add
the port driver to every arc. The flow has its own copy of the derates, and
reading both sets gives the same values.

Checking the constraints
------------------------

Run ``signoff run signoff/btc_channel.toml --early build/btc_channel/place.def``
for the partition and ``signoff run signoff/btc_top.toml --early
build/btc_top/place.def`` for the top. They hold the SDC to the limits in every
mode and corner, find unconstrained endpoints and check that every exception
has a reason and matches a path.

.. list-table:: Runs on the placed layouts of the first flow
   :header-rows: 1

   * - Level and input
     - Result
   * - partition, placed layout with stitched chains
     - ``lock``, ``placement``, ``sdc``, ``constrained`` and ``exceptions``
       pass in all three modes
   * - partition, synthesised netlist without chains
     - the four scan port exceptions match no path, the rest passes
   * - top, placed layout, partition views written from ``flow.sdc``
     - ``lock``, ``placement``, ``sdc``, ``constrained`` and ``exceptions``
       pass
   * - top, placed layout, partition views written from ``views.sdc``
     - the same checks pass, and the memory ports of ``func_reduced`` are
       timed against ``mem_loK``
   * - crossings and structure, both placed layouts
     - pass with the listed crossings, lockup latches and unread address
       bits

Slack, clock trees, parasitics and the power sources of the top were not
judged, since the top has no routed layout yet. On the first routed partition
slack failed only on the chain links between ``core_clk`` and ``ch_clk``,
which the functional modes now bound as a crossing. Sign-off has not been run
on the partition since that change.

OpenSTA's ``check_setup`` reports the forwarded clock pins ``mem_clk`` and
``memK_clk`` as unconstrained endpoints, because they are the sources of
generated clocks. Sign-off does not count them, and any check of your own
should skip them too.
