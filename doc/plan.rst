Design plan
===========

Orihuela-BTC is the bias-table cache of a CXL Type-2 accelerator. For every
host CXL.mem access and every accelerator access it tells whether the 4 KB
page is host-biased or device-biased. The table holds one bit for each page of
the 64 GB device memory (16 Mbit) and is stored in that memory. Four channel
partitions, one beside each LPDDR5X controller, cache the table, and a top
queues, routes and orders the lookups. The block is built in ASAP7 as a 5:1
strip between the fabric on the north side and the four memory controllers on
the south side.

The ports, words, register map, result order and resets are specified in
the Interface document. The partition's pipeline is described in the
Partition document, and the top's queues and routing in the Top document.

Levels and names
----------------

The partition is hardened once and placed four times. At each level all
three modes must close on one routed database and one clock tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Sign-off configuration
   * - top
     - ``btc_top``
     - 1
     - ``signoff/btc_top.toml``
   * - partition
     - ``btc_channel``
     - 4, ``u_channel0`` to ``u_channel3`` from west to east
     - ``signoff/btc_channel.toml``

Address map
-----------

A page number has 24 bits. One 512-bit line holds the bias bits of 512
consecutive pages, which is one 2 MB interleave granule, so a whole line
always belongs to one channel.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - channel
     - ``page[10:9]``
     - selects the partition
   * - bit
     - ``page[8:0]``
     - bit in the line (``page[8:7]`` is the 128-bit word, ``page[6:0]`` the
       bit in it)
   * - set
     - ``page[16:11]``
     - one of 64 sets
   * - cache tag
     - ``page[23:17]``
     - 7 bits

Each channel owns 8192 lines (512 KB of table) at line addresses
``{base[27:13], line[12:0]}`` of its own memory. Its cache holds 128 of them
in 2 ways of 64 sets, which covers 256 MB of the channel's pages.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Source
     - Period
     - Reaches
   * - ``core_clk``
     - port ``core_clk``, north centre
     - 1.000 ns
     - top datapath and the core side of each partition
   * - ``mem_hi``
     - ports ``mem0_hi_clk`` to ``mem3_hi_clk``, south
     - 0.9375 ns
     - clock switch of its channel
   * - ``mem_lo``
     - ports ``mem0_lo_clk`` to ``mem3_lo_clk``, south
     - 1.250 ns
     - clock switch of its channel
   * - ``ch_clk``
     - generated at each partition's clock switch
     - 0.9375 ns or 1.250 ns
     - the partition's pipeline, SRAMs and memory port
   * - ``ch_clk_out``
     - generated on the forwarded port (``mem_clk``, at the top
       ``memK_clk``)
     - as ``ch_clk``
     - controller K
   * - ``reg_clk``
     - port ``reg_clk``, west
     - 10 ns
     - register port
   * - ``scan_clk``
     - port ``scan_clk``, west
     - 10 ns
     - every register on a scan chain, in ``scan_shift``

``core_clk``, ``mem_hi``, ``mem_lo`` and ``reg_clk`` are asynchronous to each
other. Between ``core_clk`` and ``ch_clk`` only the two crossing FIFOs of each
partition cross. Generated clocks carry their family name as a prefix
(``ch_clk_out0`` and so on), because the sign-off limits match clocks by that
prefix.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``ch_clk`` from
     - ``scan_mode``
     - ``scan_en``
     - Clocks defined
   * - ``func_full``
     - ``mem_hi``
     - 0
     - 0
     - all but ``scan_clk``
   * - ``func_reduced``
     - ``mem_lo``
     - 0
     - 0
     - all but ``scan_clk``
   * - ``scan_shift``
     - ``scan_clk``
     - 1
     - 1
     - ``scan_clk`` (also through ``ch_clk``), ``mem_hi``, ``mem_lo``

Channels can run at different rates at the same time. No path joins the
``ch_clk`` domains of two channels, so timing each functional mode with every
channel at one rate covers every mix.

Clock switch
~~~~~~~~~~~~

Each partition builds ``ch_clk`` in one wrapper, ``clock_switch``
(``u_clock_switch``), placed at the south centre beside the ``mem_hi_clk``
and ``mem_lo_clk`` pins. Each source passes through its own clock gate, whose
enable is a register on that source. A source is enabled only after the
other source's enable has been seen low through a two-stage synchroniser, so
the two gated clocks never overlap, and the latch in each gate keeps every
phase whole. A third gate passes ``scan_clk`` while ``scan_mode`` is high, and
one OR cell merges the three. The shortest phase that can reach ``mem_clk`` is
therefore half a ``mem_hi`` period, 468.75 ps. The specification's bound of
469 ps is that figure rounded, and the testbench measures every phase at the
forwarded port with ``mem_hi`` at 937.5 ps without rounding.

``ch_rst_n`` is the only reset of the switch. It enters the ``mem_lo``
domain through a two-stage timed synchroniser, where one edge closes the
reduced-rate enable and raises a hold flag (``lo_held``). The full-rate side
sees the flag through a synchroniser and asks for its source as it does for a
select change, so its gate opens only once the reduced-rate enable has been
seen low. It answers with ``hi_took_over``, and the flag falls only after
that answer has arrived and the reset has been released. A reset at any
point of a switch, in either direction, therefore goes through the same
break-before-make handshake and cannot cut a phase. ``core_rst_n`` does not
reach the switch.

The interlock needs a select that stays until ``lo_active`` follows it, as
the transfer engine keeps it. A select that returns on the third ``ch_clk``
edge after a change can be seen on the ``mem_lo`` side together with the
full-rate enable already low, and both gates then open (Design review,
row 45).

The forwarded clock is taken from the ``ch_clk`` tree, at the net near the
memory port whose arrival, with the port buffer, comes closest to the mean
arrival at the port registers. The memory port budgets count from that mean
arrival, and the minimum delay on the controller's side stays 0 ps, because
a controller cannot hold its outputs past its own clock edge. Taken from the
switch output instead, the clock led the port registers by about 250 ps, and
each partition needed 1,599 hold cells on its memory inputs. From the tree
they need 348, and the partition's setup slack at sign-off rose from +8.6 to
+41.5 ps (Constraints notes, Forwarded clock and hold at the memory port).
The clock pins stand together at the centre of the south row, beside the
switch and the port registers, which also shortens the ``ch_clk`` trunk.
The chip team times the controller against the block's Liberty views, which
hold the real arcs.

Test clock muxes
~~~~~~~~~~~~~~~~

The top has a ``test_clock_mux`` at the ``core_clk`` root
(``u_core_clock_mux``) and at the ``reg_clk`` root (``u_reg_clock_mux``). In
``scan_shift`` the whole ``core_clk`` tree, including every partition's
``core_clk`` pin, carries ``scan_clk``. Inside a partition ``ch_clk`` carries
``scan_clk`` through the switch.

Scan chains
~~~~~~~~~~~

Each partition has two chains (``scan_in[1:0]`` to ``scan_out[1:0]``). The top
has eight. Chain ``2K+j`` of the top runs from ``scan_in[2K+j]`` straight
into chain ``j`` of ``u_channelK``, as the RTL wires it, and from that
chain's ``scan_out`` through a lockup latch and about 1,070 top registers to
``scan_out[2K+j]``. A lockup latch is placed wherever a chain passes between
clock trees. Placement divides the flops among the chains by rows, and once
the clock tree is built, each run of flops between two lockups is put in the
order of the tree, so that flops on one leaf follow each other and hold
needs no padding on the links (run record Area recovery on the frozen RTL,
Scan links). The stitch leaves the partitions' scan inputs on the ports, so
that the routed netlist differs from the RTL only at the scan outputs. The kit's scan flop has only an inverted output, so the data is
inverted once per flop along a chain, and the scan shift test must expect
that.

The registers below stay off the chains. They are listed for the scan shift
test and for the constraints, which must still define ``mem_hi`` and
``mem_lo`` in ``scan_shift``.

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock
     - Count
     - Reason
   * - switch enables and handshake flags (``hi_enable``, ``lo_enable``,
       ``lo_held``, ``hi_took_over``)
     - ``mem_hi``, ``mem_lo``
     - 4 per partition
     - They run on the source clocks ahead of the switch in every mode, so
       they cannot shift on ``scan_clk``. In shift ``scan_mode`` holds both
       functional gates closed whatever they contain.
   * - switch select, enable and handshake synchronisers
     - ``mem_hi``, ``mem_lo``
     - 12 per partition
     - as above
   * - switch reset synchroniser (``u_lo_rst``)
     - ``mem_lo``
     - 2 per partition
     - as above
   * - switch status synchroniser (``u_lo_at_ch``)
     - ``ch_clk``
     - 2 per partition
     - It is left off with the rest of the switch, which the scan insertion
       excludes as one wrapper.
   * - reset synchronisers with an asynchronous clear (``reset_sync``)
     - ``core_clk``, ``reg_clk``
     - 2 per synchroniser
     - The kit has no scan flop with an asynchronous clear. Their outputs
       are held released by ``scan_mode``, so shift does not depend on them.

Top
---

Requests arrive on four lanes (``host0``, ``host1``, ``dev0``, ``dev1``), one
request per lane per ``core_clk`` cycle. Each lane has an input register and
an ingress queue (``u_ingress_host0`` and so on, a two-port 128x64 SRAM)
divided into four 32-entry regions, one for each channel. A request that waits
for a busy channel therefore blocks no request for another channel. Each
cycle the request router matches lanes to partitions by round robin, with at
most one request per lane and per partition. The command source is a fifth
requester and carries flips from the 16-entry flip queue, rate changes and
table bases, so these enter a channel in order with its lookups.

On a device lane the top keeps a sequence count that serves as the reorder
slot, because the 46-bit channel word cannot carry the page, the whole tag
and a slot. Responses leave each partition's output FIFO into per-lane
queues, so a stalled response lane stops only itself. A host lane accepts a
lookup only when response space is reserved for it (32 per host lane), as the
256 reorder slots do for a device lane. Device responses are written into the
lane's reorder buffer (``u_reorder_dev0``, ``u_reorder_dev1``, two 32-bit
entries per word) and drained in order.

The register port runs on ``reg_clk`` and crosses to ``core_clk`` through one
four-phase handshake with held data. The Top document gives the detail.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - input crossing FIFO
     - two-port 32x46 SRAM, written on ``core_clk`` and read on ``ch_clk``,
       Gray pointers synchronised both ways
   * - lookup pipeline
     - fetch, issue, read, compare and respond stages
   * - tag store
     - one 64x21 SRAM holding both ways' valid bits and tags, the
       replacement bit and four check bits for each set
   * - line store
     - two 256x128 SRAMs addressed by ``{set, page[8:7]}``. The first holds
       way 0 of the even words and way 1 of the odd words, the second the
       rest
   * - miss-merge table
     - 8 line entries and ``PARKED_LOOKUPS`` parked requests (16 to 48)
   * - flip unit
     - read-modify-write of the cached bit and write-back of the line
   * - memory port
     - transfer engine for commands, write data and read data, two 256-bit
       beats per line, a 3-bit fill identifier
   * - output crossing FIFO
     - two-port 32x46 SRAM, written on ``ch_clk`` and read on ``core_clk``
   * - clock switch and resets
     - ``clock_switch`` and the reset synchronisers of each domain

The pipeline takes one lookup per ``ch_clk`` cycle. The tag store and both line
SRAMs are read in one cycle from a registered address, and the compare stage
selects the way and the bit into one register. The way select is the hit way
exchanged by ``page[7]``. A hit with no fill write, replay or flip pending
reaches the output FIFO at most six cycles after leaving the input FIFO.

A line entry is live from the first request that needs its line until the
last request parked on it has left compare. Any lookup or flip whose line
matches a live entry parks on it in arrival order, so the miss-merge match and
the flip hazard check are one comparison. A new lookup issues only with a
parked slot reserved for it. A miss to a line with no live entry takes an
entry and issues one fill. The victim way is reserved when the fill issues,
and it is never a way that another live entry holds. Each 256-bit read beat
writes both line SRAMs in the cycle after it arrives, so a line costs two write
cycles and one beat register is enough. Parked requests then replay in age
order ahead of new lookups. Lines are never dirty, because every flip writes
its line back at once. A flip is reported done only after ``mem_wdone``.

The Partition document gives the stages, the stall that each fill beat,
replay and flip adds, and the reset behaviour.

Floorplan
---------

The strip is 613.008 x 122.58 um (75,142.5 um²), a ratio of 5.00, and is
fixed at RTL freeze. The four partitions, each 119.232 x 104.22 um
(12,426.4 um²), stand in channel order on a strip of 12 rows (3.24 um) along
the south edge, whose rows outside the partitions' halo hold the buffers of
the memory ports under their pins. A plain channel of 10.8 um (at most
12 um) separates channels 0 and 1, and another separates channels 2 and 3.
The top owns a spine of 113.616 um between channels 1 and 2 and a band of
52 rows (14.04 um) along the whole north edge, with a routing margin of four
rows (1.08 um) above it. The spine was planned at 70 um and was widened to
close the top's placement timing, as the run record Top placement closure
describes, and then to 113.616 um to bring the strip to 5:1.

The partitions route on M1 to M6. The top may cross them only on M7, which
runs north-south, so every east-west top net runs in the band on M2, M4 and
M6.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``1b7dc1a``. The first full pass of both levels
through routing and sign-off called for no RTL change. From there an RTL
change needs a reason from a report, a review or a failing test, and the
outline below stays as derived (Derivations, Partition area and Strip). One
such change has been made since, the clock switch repair at ``7e71478``
(Clock switch). It is laid out anew at both grades in the same outline and
pins, and the set-base ECO is taken on by the new partition.

Inside the partition
~~~~~~~~~~~~~~~~~~~~

The two 256x128 line SRAMs stand against the west and east edges with their
pins facing inward. The west one is mirrored, because the kit's macros have
all signal pins on one edge (M4). The compare and select logic lies between
them. The crossing FIFOs and the tag store sit under the north edge, where the
core-side pins are, with the input FIFO under the request pins and the output
FIFO under the response pins. The memory port registers, the fill beat
register and the write-back register sit at the south centre over the memory
pins, and the clock switch beside them. Each macro keeps a halo and a strip of
low cell density in front of its pin edge, because its inputs need hold
buffers there.

Inside the top
~~~~~~~~~~~~~~

The six 128x64 SRAMs (four ingress queues and two reorder buffers) stand in
the spine in two rows of three, with their pin edges towards the router
logic. The ``core_clk`` trunk starts at the north centre and runs along the
band to a tap at each partition's ``core_clk`` pin.

Pin placement
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
     - Layers
   * - partition
     - north
     - ``req_*``, ``rsp_*``, ``core_clk``, ``core_rst_n``, ``ch_rst_n``,
       ``scan_*`` (106)
     - M5
   * - partition
     - south, centred, in port order, with ``mem_hi_clk``, ``mem_lo_clk``
       and ``mem_clk`` together in the middle
     - ``mem_*`` (558)
     - M5
   * - top
     - north, over the spine
     - lane ports and ``core_clk`` (289)
     - M5, M7
   * - top
     - west edge of the band
     - ``reg_*``, ``reg_clk``, resets, ``scan_*`` (106)
     - M4, M6
   * - top
     - south, under partition K
     - ``memK_*`` (558 for each channel), aligned with the partition's pins
     - M5, M7

Power grid
----------

Inside a partition, M1 and M2 rails follow the cell rows, and M5 and M6 straps
cross the whole core. The supply pins are the M6 straps. The SRAMs have their
supply pins on M4 and are joined to the M5 straps over them.

The top adds M7 straps, north-south only, over the whole strip, one pair
every 5.4 um. They drop onto the partitions' M6 pins where they cross them,
and onto the top's own M5 and M6 straps in the spine, the band and the south
strip. At 10.8 um the top's worst drop, 1.99%, lay at the partitions' supply
pins. The memory pins on M5 along the south edge hold the M5 straps off the
bottom row's ``VSS`` rail under each partition, so that rail is fed only from
the channels, and that row is left out of the rows there. The top is fed where each M7 strap
crosses the chip's M8 straps. The Integration notes state the M8 pitch taken
for the analysis.

The static drop limit is 3% of the supply on each rail, shared as 1.0% inside
the partition (from its M6 pins) and 2.0% in the top (from the M8 crossings to
the partition pins and the top's own cells). For the analysis each 256x128
SRAM counts 3.0 mW, each crossing FIFO 1.0 mW and every other SRAM 1.5 mW.
That is 9.5 mW of SRAM per partition and 9.0 mW at the top.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Basis
   * - cells
     - about 16,100 per partition and 28,700 at the top after synthesis,
       93,100 in all, against estimates of 24,000 and 15,000
     - ``PARKED_LOOKUPS`` is 48, the largest legal value, which comes
       nearest the partition's estimate. The top's host response queues and
       event counters take about 12,000 cells.
   * - macros
     - 5 per partition and 6 at the top, 26 in all
     - 2 FIFOs, 1 tag store and 2 line SRAMs per partition
   * - partition utilisation
     - 52% of the core
     - cells, taps and macros
   * - setup uncertainty
     - 28 ps (``mem_hi``, full-rate ``ch_clk``), 38 ps (``mem_lo``,
       reduced-rate ``ch_clk``), 30 ps (``core_clk``), 300 ps (``reg_clk``,
       ``scan_clk``)
     - 3% of each period, rounded
   * - hold uncertainty
     - 10 ps
     - every clock
   * - ``ch_clk`` tree
     - skew 80 ps, insertion 350 ps
     - from the partition pin, switch included, at both rates
   * - ``core_clk`` tree
     - skew 100 ps, insertion 600 ps
     - across the hierarchy
   * - SLVT share
     - at most 35% of cells
     - counted on the final netlist
   * - static drop
     - 1.0% partition, 2.0% top
     - 3% per rail in all
   * - throughput
     - 4.0 G lookups/s at full rate, 3.2 G/s at reduced rate
     - capacity 4.27 G/s at full rate, measured in the top testbench

Cells by unit
~~~~~~~~~~~~~

Synthesis flattens each level, so the units' shares come from a second run
with the units kept as modules (``make unit-cells``). Its kept borders stop
some optimisation, so its totals, 17,667 and 29,791 cells, lie 10% and 4%
over the flat netlists (``make unit-cells`` at ``85b12a6``; the top's figures
move by a few cells with the partition's timing views). Clock, hold and port buffers are added in layout and
are not in these figures.

.. list-table:: Partition (``PARKED_LOOKUPS`` 48)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - parked lookups (``parked_table``)
     - 5,833
     - 2,671
   * - line entries (``line_table``)
     - 2,843
     - 428
   * - memory port (``transfer_engine``)
     - 2,568
     - 845
   * - lookup pipeline, own logic (``lookup_pipeline``)
     - 2,515
     - 482
   * - flip unit (``flip_unit``)
     - 2,395
     - 554
   * - crossing FIFOs, both (``cdc_fifo``)
     - 1,457
     - 398
   * - clock switch and reset synchronisers
     - 45
     - 19
   * - SRAMs at the partition's own level
     - 11
     - 0

.. list-table:: Top
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - queue FIFOs of the routers and reorder buffers (``btc_head_fifo``)
     - 7,103
     - 3,334
   * - host response queues (``btc_host_response``, two)
     - 6,547
     - 1,672
   * - event counters (``btc_event_counter``)
     - 5,610
     - 1,088
   * - reorder buffers (``btc_reorder_buffer``, two)
     - 2,896
     - 634
   * - ingress lanes (``btc_ingress_lane``, four)
     - 2,830
     - 688
   * - register file
     - 1,533
     - 272
   * - request and response routers, arbiters
     - 1,542
     - 255
   * - register port and command source
     - 960
     - 214
   * - flip queue (``btc_flop_fifo``, in the command source)
     - 731
     - 413
   * - test clock muxes, reset synchronisers, top's own logic
     - 39
     - 4

Timing must close at SS (0.63 V, 100 C) with 5% on-chip variation on cells
and nets, and hold must also close at FF. The SRAM views are typical only, so
their delays carry a further 10% derate. Every figure below that uses an SRAM
delay is an estimate for that reason.

Hit path
~~~~~~~~

The hit path runs from the line SRAM clock, through the read, the tag compare
and the 128-to-1 and way select, to one register. The SRAM clock pins hang on
the register tree, so the skew between them and the capture register is part
of the 80 ps tree skew.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - full-rate period
     - 937.5
   * - setup uncertainty
     - -28
   * - SRAM clock to read data (218 ps typical, derated 10%, estimate)
     - -240
   * - capture register setup (scan flop at SS)
     - -35
   * - clock skew, taken whole
     - -80
   * - left for wires and logic, derated
     - 554.5
   * - the same in SS delay before the 5% derate
     - 528

At SS an RVT AO22 stage takes about 50 ps, so the seven levels of the 128-to-1
select and the way select use about 400 ps. The wires from the SRAMs at the
edges to the select logic in the centre are about 40 um long, and they and
their buffers must fit in the remaining 128 ps. The tag compare runs beside
the bit select and is ready before the way select needs it. LVT cells on this
path buy about 20% of the logic delay if the routed margin is short. SLVT
cells are used only if LVT is not enough, within the 35% share.

Clock trees
~~~~~~~~~~~

The ``ch_clk`` insertion of 350 ps counts from the ``mem_hi_clk`` or
``mem_lo_clk`` pin. The gate and merge cell of the switch take about 100 ps at
SS, which leaves about 250 ps for the tree after the switch. One tree serves
both rates and shift.

The partition's tree aims at a clock slew of 50 ps at the registers at SS,
where the libraries would give 37.5 ps. The clock-pin energy of a scan flop at
TT changes by less than 3% between 5 and 80 ps of slew, so sharper edges buy
no flop power and cost tree buffers. Sign-off allows 60 ps at the clock pins
at TT. The LPDDR5X-9600 partition keeps the libraries' aim, with which it was
signed off.

The ``core_clk`` insertion of 600 ps counts from the top's port to every
register of the hierarchy. The top balances its trunk to each partition's
``core_clk`` pin against the partition's core-side insertion from its timing
view. The longest trunk runs about 240 um from the north centre to the
``core_clk`` pin of channel 0 or channel 3.

Throughput
~~~~~~~~~~

A partition takes one lookup per ``ch_clk`` cycle, 1.067 G/s at full rate, so
the four give 4.27 G/s against the 4.0 G/s that four lanes offer at one
request per ``core_clk`` cycle. The margin is 6.7% of the offered rate. At
reduced rate the four take 3.2 G/s, and the ingress queues back-pressure the
lanes.

Lanes served only from the heads of their queues would saturate near
2.6 G/s on uniformly random channels (the head-of-line limit of a 4 x 4
switch, 0.655 of the line rate). The per-channel regions and the match each
cycle remove that limit on the request side, and the per-lane response queues
remove it on the response side.

The throughput is measured after warm-up with each channel's pages inside its
128 cached lines, with each lane's requests spread evenly over the channels,
and with no flips or commands in the window. The top
testbench also reports the figure for uniformly random channels.

Miss tolerance
~~~~~~~~~~~~~~

A lookup that misses to a new line costs three extra pipeline slots, two
write cycles for the two beats and one replay. A channel is offered 1.0
lookups per ns and takes 1.067 per ns. With a share ``m`` of new-line misses,
full rate holds while ``1.0 x (1 + 3m) <= 1.067``, which gives ``m <= 2.2%``.
Full rate therefore holds to about 2% new-line misses. A lookup that parks on
a line already being filled costs only its replay.

Parked lookups
~~~~~~~~~~~~~~

Every new lookup holds a parked slot from issue until it leaves compare, and a
lookup that misses holds it until its replay leaves compare. By Little's law
the slots in use are the lookup rate times the time each is held. The
derivation takes these assumptions:

* the lookup rate is the pipeline's maximum, 1 per ``ch_clk`` cycle,
* a hit holds its slot for about 3 cycles (issue to compare),
* the miss rate is the 2% tolerance above,
* the fill latency is 120 cycles from issue to the replay leaving compare.
  That is 100 ns (107 cycles) from command to the last read beat, which is an
  assumption for the controller, plus about 13 cycles in the partition.

The functional minimum is then ``1 x 3 + 1 x 0.02 x 120 = 5.4``, so 6
slots. The smallest legal value, 16, holds a 2% miss rate up to a fill
latency of about 650 cycles (610 ns), so every legal value meets the minimum,
and the value is chosen by cell count. Every legal value synthesises to fewer
cells than the estimate, so 48 is used. The 8 line entries hold new-line
misses for the same time and cover 2% up to a fill latency of 400 cycles.

A burst of misses to one new line can park far more lookups than any legal
value, for example a lane that steps through the pages of a line that is
being filled. New lookups then wait at issue while replays drain the table,
so the burst costs throughput but not correctness.

Margins held by the layout
--------------------------

An ECO on a signed-off layout adds cells and wire, and every figure below is
held with room for one. A layout that misses one of these figures is not
handed on, even where the specification's limit is still met.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification's limit
     - Held to
     - Reason for the room
   * - static IR drop, top
     - 2.0% (the top's share)
     - 1.8%
     - an ECO adds cells under the same straps
   * - static IR drop, partition
     - 1.0% (the partition's share)
     - 0.9%
     - as above
   * - ``ch_clk`` insertion, flat, SS
     - 350 ps
     - 330 ps
     - a late buffer on the tree, and the top's port buffer on
       ``memK_hi_clk``
   * - setup slack at sign-off, each level
     - 0 ps
     - +20 ps
     - an ECO's buffers and reroutes add delay to the paths that they touch
   * - hold slack at sign-off, each level
     - 0 ps
     - +4 ps
     - flat timing of the hierarchy has read hold up to 1 ps worse than
       each level alone, and an ECO's reroutes move the fast paths

LPDDR5X-9600 speed grade
------------------------

The memory controllers' faster grade runs ``mem_hi`` and the full-rate
``ch_clk`` at 1200 MHz (833.3 ps). The reduced rate, ``core_clk``, the
register port and scan stay as they are, and so do the outline, the pins and
the top floorplan, so the grade drops into the same chip. It is a new layout
of both levels from the hand-off RTL (the set-base ECO's RTL), with no RTL
change.

.. list-table:: Full rate in the two grades
   :header-rows: 1

   * - Figure
     - LPDDR5X-8533
     - LPDDR5X-9600
   * - ``ch_clk`` and ``mem_hi`` period
     - 937.5 ps
     - 833.3 ps
   * - setup uncertainty (3% of the period)
     - 28 ps
     - 25 ps
   * - memory port budget at the top (40% of the period)
     - 375 ps
     - 333.3 ps
   * - partition's memory input and output budgets
     - 445 and 400 ps
     - 403.3 and 358.3 ps
   * - shortest legal ``ch_clk`` phase at a rate switch
     - 468.75 ps
     - 416.7 ps
   * - setup slack held at sign-off (2% of the period)
     - +20 ps
     - +17 ps

The partition's budgets are derived as in Timing constraints, Port budgets:
inputs take the top's budget plus 70 ps for the data buffer and the forwarded
clock's buffer, outputs plus 25 ps for their mismatch.

Hit path at 833.3 ps
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - full-rate period
     - 833.3
   * - setup uncertainty
     - -25
   * - SRAM clock to read data (estimate, as in the base grade)
     - -240
   * - capture register setup (scan flop at SS)
     - -35
   * - clock skew, taken whole
     - -80
   * - left for wires and logic, derated
     - 453.3
   * - the same in SS delay before the 5% derate
     - 432

The base grade leaves 528 ps here, so the select logic must be about 100 ps
faster. In RVT it takes about 400 ps, and with LVT and SLVT cells on its
late stages about 20% and 30% less. Synthesis for 833.3 ps with SLVT offered
chooses those cells and wider select trees itself, and the routed partition
meets the path with room (run record LPDDR5X-9600 speed grade). SLVT cells
stand only where slack needs them, within the 35% share, and leakage recovery
after the ECO stage returns every logic cell that keeps 25 ps of setup slack
to RVT or LVT.

Memory port paths at 333.3 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's memory inputs have 833.3 - 403.3 - 25 = 405 ps to the
capturing register, less its setup, against 484.5 ps in the base grade. The
read data's port buffer is an HB4 delay cell of about 100 ps at SS, which
holds the inputs at FF, so about 270 ps are left for the decode of the beat
and the rate acknowledge. These paths, not the hit path, are the last to meet
at the grade. The outputs leave 833.3 - 358.3 - 25 = 450 ps from the port
registers, which drive the pins through one buffer.

Hold at FF
~~~~~~~~~~

Hold is judged at FF, where SLVT cells are the fastest of the three and would
take hold margin on short paths. The clock tree, the registers and the hold
delay cells stay RVT and LVT, leakage recovery makes short paths slower
rather than faster, and the hold margin of 10 ps in the flow and +4 ps at
sign-off are those of the base grade.

Throughput at the grade
~~~~~~~~~~~~~~~~~~~~~~~

A partition takes one lookup per ``ch_clk`` cycle, 1.2 G/s at full rate, so
the four give 4.8 G/s against the 4.0 G/s that four lanes offer.

Spare cells
-----------

Every layout carries spare cells, so that a logic fix found after tapeout
can be made in the metal layers alone, with no new base layers. A spare is a
standard cell of the kit whose inputs are tied to a tie cell of its cluster
and whose outputs are open, so it changes no function. The spares are added
after global placement (``flow/spares.tcl``) and legalised before the
timing-driven placement, which then spreads the logic round them. They are
held FIRM from then on, so no later stage moves them. The gates and the tie
cells are also dont_touch, and so are the tie nets, so that no repair sizes,
buffers or removes them. The spare flops are not dont_touch, because the
tree builder stops at a dont_touch flop. Their tied pins keep them off every
timed path, so no repair touches them either, and ``checks/spare_check``
holds every spare at its master and place from placement to the final
layout.

Mix
~~~

The gates that a logic fix takes are those that the set-base ECO added: 30
inverters, 15 NOR2, 17 scan flops, 8 AND, 9 OR, 19 AO and OA gates, 4
buffers and a clock gate. A cluster holds that mix at a smaller scale, with
NAND and NOR up to four inputs, XOR2, and a delay cell for a hold fix (the
top's hold slack is +4.9 ps against its +4 ps margin). The gates are the x1
and x2 strengths of the logic (about 14 kohm of drive at SS), so that a spare
can drive the wire back from its cluster. Every cell is RVT.

.. list-table:: One cluster
   :header-rows: 1

   * - Kind
     - Master
     - Cells
     - Inputs tied
   * - inverter
     - ``INVx1``, ``INVx4``
     - 3, 1
     - high
   * - buffer
     - ``BUFx2``, ``BUFx4``
     - 1, 1
     - high
   * - NAND of 2, 3 and 4 inputs
     - ``NAND2x1``, ``NAND3x1``, ``NAND4xp75``
     - 1 each
     - high
   * - NOR of 2, 3 and 4 inputs
     - ``NOR2x1``, ``NOR3x1``, ``NOR4xp75``
     - 2, 1, 1
     - low
   * - AND2, OR2
     - ``AND2x2``, ``OR2x2``
     - 1 each
     - high, low
   * - complex gates
     - ``AO21x1``, ``AOI21x1``, ``OA21x2``, ``OAI21x1``
     - 1 each
     - high, high, low, low
   * - XOR2
     - ``XOR2x1``
     - 1
     - low
   * - scan flop
     - ``SDFHx1``
     - 2
     - low (clock, data, scan input and enable)
   * - delay cell
     - ``HB1xp67``
     - 1
     - low
   * - tie cells
     - ``TIEHIx1``, ``TIELOx1``
     - 2 each
     - none

A cluster holds 23 spares and 4 tie cells. Each tie net drives at most 15
inputs, well under the flow's fanout limit of 24. The spare flops stay out of
the scan chains, and the scan check counts them apart. A fix that uses one
joins it to a chain in metal through its scan input and enable.

Count and placement
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare and tie cells
     - Share of the placed cells without them
     - Sited by
   * - partition, both grades
     - 8
     - 216 (184 spares, 32 tie cells)
     - 1.15% (base), 1.12% (LPDDR5X-9600)
     - cell area of the logic between the SRAMs
   * - top, both grades
     - 14
     - 378 (322 spares, 56 tie cells)
     - 1.04% (base), 1.03% (LPDDR5X-9600)
     - centres of the register groups in the spine and the band

Across the chip that is 46 clusters and 4 x 216 + 378 = 1,242 cells: 276
inverters and buffers, 322 NAND and NOR, 138 AND, OR and XOR, 184 complex
gates, 92 scan flops, 46 delay cells and 184 tie cells. They count apart from the
115,000 placed cells of the layout targets.

The partition's clusters are found by k-means over the cell area of the
global placement, in 5 um bins, so that they follow its logic. The top's
logic is scattered over the spine and the band, and its fixes land in small
register groups (the counters and the register file), so its clusters are
found by k-means over the centres of the register groups, each weighted by
the square root of its register count. Each centre then moves to the bin
within 10 um, clear of the macros and their halos, where the cell area and
the routing demand of the nets' bounding boxes are least, so that a cluster
adds the fewest detours.

The cost was judged at global route. Spares placed after the timing-driven
placement left the base partition one gcell edge over capacity near
(70.7, 25.1) um, and the LPDDR5X-9600 partition three near (55, 23) um, its
known hot spot (Design review, row 28). Legalised ahead of the timing-driven
placement, with their bins chosen by routing demand as well, every layout
routes clean. The top was tried with 20 clusters and with four more over the
register file, which gave no more groups within reach, and the latter left
17.3 ps of setup at route, so 14 clusters stand.

Room for a fix by register group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix takes one spare stage and a wire out to the cluster and back, and it
must leave the level's sign-off margin (+20 ps, +17 ps at the grade).
``flow/spare_room.tcl`` derives the room of each register group (a module
instance, or a generate bank of them) on the routed layout at SS:

* the group's worst setup slack over its registers' data pins and the enable
  pins of the clock gates ahead of them, because a gated register's enable is
  captured at the gate's own, earlier clock pin,
* minus the margin,
* minus one spare stage, the 90th percentile of the delay of the design's own
  cells of the spare masters on short wires: 55.8 ps (partition) and 51.5 ps
  (top), 53.7 and 52.9 ps at the grade,
* minus the wire, out and back, each way driven by 14.0 kohm (the median
  drive of the spare logic kinds) on the placement estimate's signal layers
  (about 36 ohm and 0.18 fF per um): 2 (0.69 R c d + 0.38 r c d²), about
  3.4 ps per um plus 0.005 ps per um².

The reach of a group is the distance at which its room is used up.
``checks/spare_check`` holds every group with room to a complete cluster
within that reach, measured from the centre of its registers, and the
groups where no fix fits are listed in the level's settings
(``SPARE_OUT_OF_REACH``). The check fails on any other group out of reach.

.. list-table:: Register groups
   :header-rows: 1

   * - Layout
     - Groups
     - Within reach
     - No room at any distance
     - Room, but out of reach
   * - partition, base
     - 46
     - 39
     - 5
     - 2
   * - partition, LPDDR5X-9600
     - 46
     - 37
     - 7
     - 2
   * - top, base
     - 86
     - 58
     - 7
     - 21
   * - top, LPDDR5X-9600
     - 86
     - 57
     - 6
     - 23

The partition's groups with no room are its binding paths: ``u_engine``, the
input crossing FIFO and the line and parked tables. The output FIFO and
``u_pipeline`` have room for 3 to 4 um. Out of reach at the grade are
``u_flip_unit`` and its halves. At the base top the lanes, the host response
queues and one reorder buffer's output stage have no room, and the command
source, the register file's own registers and its device 0 sequence count,
two lane counters, one request router output, nine of the response router's
channel stages, the device 1 reorder buffer, the device 0 output stage, the
device 1 output entries and the host queue entries lie 10 to 32 um from a
cluster against reaches of 0.3 to 28.4 um. The LPDDR5X-9600 top has a
similar list, with five of the channel stages. The lists
follow each layout's routed slack. ``spare_room.tsv`` and
``spare_check.rpt`` in each level's reports folder give every group.

A fix in one of these groups is made in one of three ways. Where the fix
lies on a path of the group with more slack than its worst one, which the
group figure does not see, it is made with spares as any other, and the
ECO's timing shows it. Where it does not, but the room allows two stages, a
spare ``BUFx4`` of the nearest cluster drives the long wire. Otherwise the
fix needs new base layers, as the set-base ECO did, with a new sign-off.

A metal-only fix
~~~~~~~~~~~~~~~~

A fix cuts the tie stubs of the spares that it uses (M1, V1 and M2 at the
pins), joins their pins to the logic and routes the changed nets, with no
cell added, moved or resized. The fill stays, and a tie cell whose last load
moves to the fix stays placed. Buffers and delay cells of the clusters serve
setup, slew and hold fixes in the same way.

Derived sizes and margins
-------------------------

Macro areas come from the kit's LEF sizes.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um²)
     - Count
     - Total (um²)
   * - ``fakeram_256x128``
     - 16.72 x 84.00
     - 1404.5
     - 8
     - 11,235.8
   * - ``fakeregfile_32x46``
     - 6.08 x 16.80
     - 102.1
     - 8
     - 817.2
   * - ``fakeram7_64x21``
     - 5.51 x 11.20
     - 61.7
     - 4
     - 246.8
   * - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 280.9
     - 6
     - 1685.4

A partition holds 3075.0 um² of macros and the top 1685.4 um².

Partition area
~~~~~~~~~~~~~~

The core is 382 rows (103.140 um) tall, which holds a line SRAM of 84 um with
rows above and below it, and it lies two rows inside the die on every side.
The die is therefore 386 rows (104.220 um) tall, and only its width follows
the design.

With ``PARKED_LOOKUPS`` at 48, synthesis gives 16,100 cells of 2721.0 um²
(0.169 um² per cell on average). With the macros that makes 5796.0 um². Taps,
endcaps, scan flops and repair add about 9% once placed, which gives
6317.7 um². At 52% this needs 12,149 um² of core, 117.79 um wide. The margins
add 1.08 um, and the width is rounded up to the 0.432 um grid of whole sites
and M5 pitches, so the trial die is 119.232 x 104.220 um (2208 sites by 386
rows). The core is 118.152 x 103.140 um or 12,186 um², which the estimate
fills to 51.8%. The first placement filled it to 52.3% (6,362 um²).

Strip
~~~~~

Four partitions take 4 x 119.232 = 476.928 um of the width. The two plain
channels add 21.6 um, the spine 113.616 um and the margins 0.432 um at each
end, so the strip is 613.008 um wide. Its height is the south strip's
3.24 um, the partition's 104.22 um, the band's 14.04 um and a routing margin
of four rows (1.08 um) along the north edge, 122.58 um in all. The south
strip keeps eight rows inside the partitions' 2.16 um halo and four rows
(476 um of row under the partitions) for the 558 port buffers of each
partition, which take about 211 um of it. The ratio is 5.00, and the spine
width is what brings it there once the heights are set. Every width is a
multiple of 0.432 um, so each partition copy keeps its pins on M5 tracks.

The top owns about 25,400 um² of the strip. Its 28,700 cells take about 5,700 um²
once placed, and with its six SRAMs 7,385 um², 29% of that area. Most of
this logic belongs near the lane pins, and the Top document (Floorplan)
derives the spine width that holds it.

Pin counts
~~~~~~~~~~

At a pin pitch of 0.192 um (four M5 tracks), the partition's 558 memory pins
take 107.1 um of its 119.2 um south edge, and its 106 core-side pins take
20.4 um of the north edge. The top's 289 lane pins take 55.5 um of the
99.8 um spine. The 106 west pins fit in the band's 14.04 um on M4 (292
tracks) and M6 (219 tracks) at every other track, with room for about 255.
More scan chains need a taller band at the west end.

Band routing
~~~~~~~~~~~~

The busiest cut of the band is just west of the spine. It carries the 96
request and response nets of each of channels 0 and 1, about 100 nets from the
west pins to the register port and the resets and scan nets of channels 2 and
3, about 300 nets in all. M4 and M6 give about 510 tracks across the band
before the grid's M6 straps, and M2 adds short-range capacity, so the cut is
at about 60 to 70% of M4 and M6.

Crossing FIFOs
~~~~~~~~~~~~~~

A pointer takes about eight cycles to go round a crossing FIFO: one to
register it, two synchroniser stages on the far side, one for the flag, and
the same back. A depth of eight sustains one word per cycle, and the 32
entries give four times that, which absorbs bursts while the pipeline
stalls for fills and replays.

Power feed
~~~~~~~~~~

A north-south M7 strap that carries a uniform load and is fed at one end
drops in proportion to ``L^2 / 2``, where ``L`` is its length. Fed at
crossings a pitch ``s`` apart, it drops in proportion to ``s^2 / 8``. For the
122.58 um strip and M8 straps every 20 um the ratio is
``(122.58^2 / 2) / (20^2 / 8)``, about 150. This is why the top is fed at every
crossing and not at single points.
