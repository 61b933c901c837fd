Integration notes
=================

Orihuela-BTC is delivered as one hard macro, ``btc_top``, a strip of
613.008 x 122.58 um, fixed at RTL freeze. You place it between the fabric on its
north side and the four memory controllers on its south side, with controller K
directly under partition ``u_channelK`` (channel 0 at the west end). The
macro routes on M1 to M7, so you can route over it on M8 and above wherever
your power straps leave room.

The ports, words, register map and resets are specified in the Interface
document. These notes say how to connect, clock, reset and feed the macro.

Connecting the top
------------------

``btc_top`` has no parameters. Every port is listed in the Interface
document, and the pins lie on the edges below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Connect to
     - Clock
   * - ``hostN_req_*``, ``hostN_rsp_*``, ``devN_req_*``, ``devN_rsp_*``
     - north, over the spine
     - the CXL controller's host lanes and the accelerator's device lanes
     - ``core_clk``
   * - ``core_clk``
     - north centre
     - the fabric PLL
     - 1.0 GHz
   * - ``memK_*``
     - south, under partition K
     - controller K
     - ``memK_clk``
   * - ``memK_hi_clk``, ``memK_lo_clk``
     - south, in the middle of channel K's pins, beside ``memK_clk``
     - the memory PLL
     - 1066.7 MHz, 800 MHz
   * - ``reg_*``
     - west
     - the configuration bus
     - ``reg_clk``
   * - ``reg_clk``, ``core_rst_n``, ``reg_rst_n``, ``ch_rst_n[3:0]``
     - west
     - the clock and reset controller
     -
   * - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - west
     - the test controller (tie ``scan_mode`` and ``scan_en`` to 0 in
       functional use)
     - ``scan_clk``

Each controller's pins on the top are aligned with the partition's own pins
above them, each behind a port buffer in the top's south strip, so the
controller should abut the south edge with its port in the same order.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock port
     - Source
     - Period
     - Notes
   * - ``core_clk``
     - fabric PLL
     - 1.000 ns
     - asynchronous to the rest
   * - ``memK_hi_clk``
     - memory PLL
     - 0.9375 ns
     - full rate of channel K (LPDDR5X-8533 divided by 8)
   * - ``memK_lo_clk``
     - memory PLL
     - 1.250 ns
     - reduced rate of channel K (LPDDR5X-6400 divided by 8)
   * - ``reg_clk``
     - configuration bus
     - 10 ns
     - asynchronous to the rest
   * - ``scan_clk``
     - tester
     - 10 ns
     - shift only

Both memory clocks of a channel must run while ``ch_rst_n[K]`` or
``core_rst_n`` is low and during a rate change, because the clock switch keeps
registers on each of them. Keep both running whenever the channel is in use.
The phase between ``memK_hi_clk`` and ``memK_lo_clk`` is free.

Forwarded channel clocks
~~~~~~~~~~~~~~~~~~~~~~~~

``memK_clk`` is the channel clock ``ch_clk`` of partition K, forwarded to
controller K, which runs its side of the memory port on it. It carries
``memK_hi_clk`` at full rate and ``memK_lo_clk`` at reduced rate. During a
rate change it stops for at most 10 ns and restarts at the new rate. No high
or low phase is shorter than 468.75 ps.

The clock is taken from the partition's ``ch_clk`` tree, from the net near
the memory port whose arrival, with the port buffer and its wire, comes
closest to the mean clock arrival at the port registers. It therefore leaves
the macro together with the registers that launch and capture the memory
port, within a few tens of picoseconds, and not a whole tree's delay ahead of
them. The memory port budgets (375 ps at full rate and 500 ps at reduced
rate) count from the mean clock arrival at those registers, and the minimum
delay on your side is 0 ps. That is all a controller can be held to: its
outputs may change right after its own clock edge. Time the controller
against the Liberty views of the macro, which carry the real arcs to and
from ``memK_clk``.

Clock figures at the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures come from the clock tree check of the whole hierarchy in the
``make signoff`` run at ``54d33af``, at SS with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion from the port
     - Skew
     - Limit
   * - ``ch_clk`` of each partition, from ``memK_hi_clk`` or ``memK_lo_clk``
     - 306.9 ps (full rate), 307.6 ps (reduced)
     - 34.1 ps
     - 350 ps, 80 ps
   * - ``core_clk`` over the whole hierarchy
     - 488.9 ps
     - 47.8 ps
     - 600 ps, 100 ps

Port budgets by mode
~~~~~~~~~~~~~~~~~~~~

Each budget is the part of the cycle that your side takes, as a maximum
input or output delay. The minimum is 0 ps everywhere.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func_full``
     - ``func_reduced``
     - ``scan_shift``
   * - ``memK_*``, from ``memK_clk``
     - 375 ps
     - 500 ps
     - 5 ns, from ``memK_clk``, which carries ``scan_clk`` in shift
   * - ``hostN_*``, ``devN_*``, from ``core_clk``
     - 450 ps
     - 450 ps
     - 5 ns, from ``scan_clk``
   * - ``reg_*``, from ``reg_clk``
     - 5 ns
     - 5 ns
     - 5 ns, from ``scan_clk``
   * - ``scan_in``, ``scan_out``
     - bounded, not timed
     - bounded, not timed
     - 5 ns, from ``scan_clk``

Scan
~~~~

The macro has eight chains, ``scan_in[i]`` to ``scan_out[i]``, shifted by
``scan_clk`` at up to 100 MHz with ``scan_mode`` and ``scan_en`` high and every
reset released. Chain ``2K+j`` first runs through chain ``j`` of partition K
(2,693 flops) and then through about 1,070 of the top's flops, 3,763 to 3,765
flops in all. The order of the flops within a chain follows the clock tree
and changes with the layout, so take it from the netlist of the release, or
from ``scan/chains.txt`` beside each level's build. The kit's scan flop has
only an inverted output, so the data is inverted once per flop. The clock
switches' registers are off the chains.

In shift the top feeds the tester clock to each partition's ``core_clk`` and
``scan_clk`` pins, the latter through a delay cell. The partition's
``scan_shift`` views time each port against the pin that clocks it, and the
timer notes that a model cannot know that the two pins switch together.
Paths between them inside a partition lie in no view, and they meet hold
only with the top's own skew between the two pins, which the flat timing
of the block checks.

Resets
------

Each reset is asserted asynchronously. Inside the macro some reset
synchronisers also sample the assertion, so the clocks in the table must run
for the whole minimum length.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clocks that must run
     - Clears
   * - ``core_rst_n``
     - 32 ns
     - ``core_clk``, every ``memK_hi_clk`` and ``memK_lo_clk``
     - the lanes, queues, registers and each partition's pipeline and cache
   * - ``ch_rst_n[K]``
     - 32 ns
     - ``memK_hi_clk``, ``memK_lo_clk``
     - channel K's clock switch (back to full rate) and memory port, and
       controller K
   * - ``reg_rst_n``
     - 40 ns
     - ``reg_clk``
     - the register port

The Interface document derives these lengths.

At power-up you bring the macro out of reset as follows:

#. Hold every reset low and start every clock.
#. Once every clock runs, keep the resets low for at least their minimum
   length.
#. Release ``ch_rst_n[K]`` as the reset of controller K. Release
   ``reg_rst_n`` and ``core_rst_n``. The order of these releases is free.
#. Write ``CH_BASE`` of each channel before the first lookup, because every
   table base resets to 0.
#. Start traffic. After ``core_rst_n`` each partition clears its tag store
   for 64 ``ch_clk`` cycles (about 68 ns at full rate) before it takes
   requests, and the lanes' ``req_ready`` shows when requests are taken.

Later, each reset can be used alone. ``ch_rst_n[K]`` alone resets controller K
with the partition's side of its port, while lookups go on and hits are
answered. The partition then issues again every write-back whose
``memK_wdone`` had not come, before every fill whose data had not all
arrived. ``core_rst_n`` alone leaves each memory port running to finish a
started write-back and to drop read data of earlier fills. ``reg_rst_n`` alone
leaves all traffic running.

Controller obligations
----------------------

Controller K must keep these rules, which the macro relies on for
correct results:

* Sample and drive every ``memK_*`` signal on the rising edge of
  ``memK_clk``.
* Return each fill as two beats on ``memK_rdata`` with the fill's
  identifier, bits [255:0] first. Fills may complete in any order and their
  beats may interleave. There is no ready, so every beat is taken.
* Complete commands to one line in the order given.
* Pulse ``memK_wdone`` for one cycle for each write once its data is in
  DRAM, in the order in which the writes were taken. A flip is reported done
  only after this pulse, and the partition holds at most one write-back.
* When ``memK_rate`` changes, stop your own DRAM traffic and then drive
  ``memK_rate_ack`` to the same value. Do not change ``memK_rate_ack`` at any
  other time. The macro switches ``memK_clk`` only after the acknowledge.
* After the clock restarts at the new rate, hold ``memK_cmd_ready`` and
  ``memK_wdata_ready`` low until your retraining is complete.
* Share ``ch_rst_n[K]`` as your own reset and start at full rate after it.
  Writes that you had taken but not completed may be lost at this reset,
  because the partition issues them again.

Power feed
----------

The macro has ``VDD`` and ``VSS`` straps on M7, running north-south over the
whole strip. You feed the macro by dropping vias from your M8 straps onto
every M7 strap that they cross. The analysis assumes M8 straps every 20 um,
the first 10 um from the south edge, which gives six feeds along each of the
113 M7 straps of each supply (one pair every 5.4 um). With another pitch the static drop must
be analysed again.

The static drop limit is 3% of the supply on each rail, counted from the M8
crossings down to the cells. The top takes 2.0% and each partition 1.0%. Your
own grid above M8 is not part of this share.

Deliverables
------------

Every release hands off the set-base ECO's design: the frozen
layouts with the set-base invalidation taken on by each partition (Sign-off
document, Functional ECO). On it a set-base command empties the channel's cache, so a
lookup returns the bias of the table in force at its place in the request
order and you can move a table by writing ``CH_BASE``\ K alone. On the
frozen layouts a lookup after a set-base can still return a line cached from
the old table until that line is evicted, so you would have to keep both
tables equal or reset the channel (Interface specification, Moving a table).
The two designs have the same ports, pins, outline, power feed, clocks and
timing budgets, so nothing else in these notes differs between them.

``make views`` builds every view of the design that is handed off from a
clean checkout, under ``build/base_invalidate/btc_top/views/`` and
``build/base_invalidate/btc_channel/views/``. ``make views-check`` reads
each view back into the router and the timer and compares the top with its
sign-off run (``signoff/btc_top_base_invalidate.toml``). ``make
frozen-views`` and ``make frozen-views-check`` do the same for the frozen
layouts under ``build/btc_top/views/`` and ``build/btc_channel/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Kept for
   * - GDS
     - ``DESIGN.gds`` (the top with the four partitions merged)
     - the layout
   * - LEF abstract
     - ``DESIGN.lef``
     - placement and routing of the level above
   * - Liberty timing view
     - ``DESIGN_MODE_CORNER.lib``, each of ``func_full``, ``func_reduced``
       and ``scan_shift`` at SS, TT and FF, each written with one mode and
       one corner loaded
     - timing the level above. The partition's view that the top's own
       flow uses (``build/btc_channel/abstract/``) holds the arcs of all
       three modes in one file per corner
   * - netlist
     - ``DESIGN.v``
     - the final routed netlist
   * - SPEF
     - ``DESIGN_CORNER.spef``, extracted from the final DEF by OpenROAD's
       extraction, which is the one that sign-off runs
     - each corner (the kit has one extraction rule set, so they are equal)
   * - SDC
     - ``MODE_CORNER.sdc``, written out on the final layout with every
       clock, reference pin and budget resolved. The sources are kept under
       ``sdc/``
     - reading with the netlist alone
   * - pin order
     - ``DESIGN.pins``, each edge's pins in order along it
     - placing the macro and its neighbours

The top timed on the changed partition's per-mode views agrees with the
top's sign-off within 2 ps in every mode (``make views-check`` after ``make
signoff`` on a clean checkout of ``a58a114``):
setup 34.98 ps against 33.11 ps in both functional modes and 395.79 ps
against 395.83 ps in ``scan_shift`` at SS, hold 9.40 ps against 9.43 ps at
FF. The frozen layouts' views gave the same figures (``make
frozen-views-check`` at ``66296aa``). The all-mode view and the flat timing
of the whole hierarchy are what the sign-off figures rest on.

The changed partition's pins, outline and LEF are the frozen partition's, so
the top's floorplan and pin orders stay. The top's own layout, netlist and
parasitics are the frozen top's, and its GDS is merged with the changed
partitions'.

LPDDR5X-9600 grade
~~~~~~~~~~~~~~~~~~

The repository holds two builds of the hand-off design. You take the base
build (``make signoff``, ``make views``) for LPDDR5X-8533 controllers and
the grade's build (``make signoff-9600``, ``make views-9600``) for
LPDDR5X-9600 controllers. Both keep the 800 MHz reduced rate.

To move a chip from one build to the other you change only these:

.. list-table::
   :header-rows: 1

   * - Item
     - LPDDR5X-8533 build
     - LPDDR5X-9600 grade
   * - clock definitions
     - ``memK_hi_clk`` and the full-rate ``ch_clk`` at 937.5 ps
     - ``memK_hi_clk`` and the full-rate ``ch_clk`` at 833.3 ps, the memory
       port's budget at the top 333.3 ps each way
   * - timing models
     - ``build/base_invalidate/btc_channel/views/`` and
       ``build/base_invalidate/btc_top/views/`` (``make views``)
     - ``build/grade_9600/btc_channel/views/`` and
       ``build/grade_9600/btc_top/views/`` (``make views-9600``)
   * - SDC and SPEF
     - from the same views folders
     - from the grade's views folders
   * - GDS and netlist
     - the base build's hand-off layouts (the set-base ECO's), in the same
       views folders
     - the grade's layouts, in the same cells and pins

The floorplan, the pins and their order, the partition and SRAM placements
and the power plan are the same in both builds, so nothing changes there.

For controllers of the LPDDR5X-9600 grade you take the grade's build
instead. Its ``memK_hi_clk`` sources and the full-rate ``ch_clk`` run at
1200 MHz (833.3 ps), and the memory port's budget at the top is 333.3 ps
each way (40% of the period). Everything else in these notes holds for it
unchanged: the reduced rate, ``core_clk``, the register port, scan, resets,
the controller obligations and the power feed. Its design is the set-base
ECO's, so a set-base command empties the channel's cache as in the base
build.

The grade is a drop-in. Its partitions and top have the base build's outline,
die area, pin positions and pin orders, and the top has the same floorplan
(``make grade-9600-outline-check`` compares every pin and every partition
and SRAM placement with the base build's layouts). Inside, the partition is a
new layout whose synthesis uses LVT and SLVT cells where the 833.3 ps clock
needs them, and whose last stage returns the cells that do not to RVT or
LVT.

``make views-9600`` builds the grade's views under
``build/grade_9600/btc_top/views/`` and ``build/grade_9600/btc_channel/views/``,
in the files and forms of the table above, and ``make views-9600-check``
reads them back against the grade's top sign-off
(``signoff/btc_top_9600.toml``). With a grade controller, the shortest
``memK_clk`` phase at a change of rate is half of 833.3 ps, which the
specification gives as 416.7 ps.

Spare cells
-----------

Every partition and top layout that the flow builds carries clusters of spare
cells (Design plan, Spare cells): 216 in each partition and 378 in the top,
each with its inputs on a tie cell of its cluster and its outputs open.
They are in the netlists, the DEF and the GDS you receive, and they change
no function. Note these points when you take them in:

* The 92 spare scan flops have their clock, data, scan input and enable
  tied low and stay out of the scan chains, so the chains' lengths and
  orders are those of the stitch's lists. A test tool that reads the
  netlist sees them as unclocked, unscanned flops, which you can exclude.
* Their open outputs and tied inputs are deliberate. An ECO that uses them
  joins them in the metal layers, and the layer list that comes with it
  names the masks to order.
* The spares' leakage is in every power figure, and their area in the
  utilisation. The 115,000 placed-cell target counts them apart.

Known limitations
-----------------

* The top is not signed off, although releases 1.0 to 1.2 are declared. The
  partition passes the sign-off command as a whole. The top passes every
  check but ``drc``, whose ``M4.W.3`` markers all lie inside the SRAMs
  nested in the partitions, where the command does not draw those SRAMs.
  The partition's own DRC of the same shapes passes, and ``make
  drc-markers-check`` holds every marker to those SRAMs' outlines.
* A set-base command holds the channel's requests until every lookup and
  fill ahead of it has finished and the tag store is cleared, 64 ``ch_clk``
  cycles after that (Interface specification, Moving a table).

* Every figure that rests on the typical-only SRAM views is an estimate.
* On a device lane the response's tag low byte is the lane's sequence
  number, not the requester's. A request whose ``tag[7:0]`` differs is still
  answered in order, and the mismatch is counted in ``SEQ_ERRORS``.
* A hit reaches its response within six ``ch_clk`` cycles only when no fill,
  replay or flip is pending.
* Full rate holds to about 2% of lookups missing to a new line. At reduced
  rate the four channels take 3.2 G lookups/s and the lanes are
  back-pressured.
* During a rate change, misses wait for the end of the change, retraining
  included. If retraining is long, the parked slots fill and new lookups,
  hits too, wait at issue.
* A controller that holds back ``memK_wdone`` holds back the done report of
  every later flip to that channel. Once that channel's four command slots
  and its crossing FIFO are full, the command source stops, so later flips
  and settings of every channel wait as well.
* With uniformly random channels the block sustains about 3.5 G lookups/s,
  because each partition takes at most one word per ``core_clk`` cycle.
* The top's sign-off times each partition by its Liberty view. Paths inside
  a partition are checked by the partition's own sign-off and by a flat
  timing run of the whole hierarchy.
* The clock switch's registers stay off the scan chains, so scan test does
  not cover them.
