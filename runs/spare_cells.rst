Spare cells
===========

Every layout now carries clusters of spare cells, added by the placement
stage (``flow/spares.tcl``), so that a later logic fix can be made in the
metal layers alone. This record holds the runs that decided where the
spares go and how they are kept, judged at global route and on the routed
layouts, and the sign-off of both grades with them. The mix, the counts and
the room for a fix are derived in the Design plan (Spare cells).

Cost at global route
--------------------

The first version added the spares after the timing-driven placement and
let the legaliser put them on the nearest free sites. The base partition
then overflowed global routing on one gcell edge, and the LPDDR5X-9600
partition on three, where the grade had no margin left:

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:18 usage:19 congestion:1
     bbox = (70.6800, 25.0800) - (71.2500, 25.6500)          base partition
     comment: capacity:10 usage:11 congestion:1
     bbox = (54.7200, 22.2300) - (55.2900, 22.8000)          grade partition

Neither edge lies at a cluster, the nearest being 12 to 17 um away. The
spares took area that the timing-driven placement had already filled, and
legalising them pushed the logic round them. The fix puts the spares in
before that placement and holds them, so that the placer spreads the logic
round them, and sites each cluster in the bin near its centre with the least
cell area and routing demand (the nets' bounding boxes spread over the
bins). With both, every layout routes clean.

.. list-table:: Flow figures at SS and FF, before and with the spares
   :header-rows: 1

   * - Layout
     - Overflow
     - Setup, release 1.1 or 1.2
     - Setup with spares
     - Hold at FF, before and with
   * - partition, base
     - 0 (1 edge in the first version)
     - +45.4 ps
     - +39.5 ps
     - +9.9 ps, +6.9 ps
   * - top, base
     - 0
     - +22.7 ps
     - +40.8 ps
     - +6.6 ps, +5.7 ps
   * - partition, LPDDR5X-9600
     - 0 (3 edges in the first version)
     - +25.1 ps
     - +25.0 ps
     - +10.1 ps, +7.5 ps
   * - top, LPDDR5X-9600
     - 0
     - +24.0 ps
     - +20.2 ps
     - +5.7 ps, +7.5 ps

The flow's figures move by several ps with any change to the placement, so
the differences are those of a new layout rather than of the spares' load,
which is a tie net of each cluster.

Siting the top's clusters
-------------------------

The top's logic lies in the spine and in the band, and its fixes land in
small register groups such as the counters. Clusters sited by cell area, as
in the partition, left the register file 25 to 37 um from the nearest
cluster. Each variant below was a whole top layout with the room and reach
of ``flow/spare_room.tcl`` and the reach rule of ``checks/spare_check``.

.. list-table::
   :header-rows: 1

   * - Siting
     - Clusters
     - Routed setup (flow)
     - Groups within reach
   * - cell area
     - 14
     - +26.6 ps
     - 56 of 86
   * - cell area
     - 20
     - +20.4 ps
     - not measured with the final room figures (31 of 86 with the first,
       which priced the wire with the weakest spare's drive)
   * - register-group centres
     - 14
     - +40.8 ps
     - 67 of 86
   * - register-group centres
     - 20
     - +31.7 ps
     - 65 of 86
   * - cell area, and 4 more over the register file
     - 18
     - +22.7 ps
     - 57 of 86
   * - register-group centres, and 4 more over the register file
     - 18
     - stopped: one gcell edge over capacity at (378, 113) um
     - not reached
   * - the same, the 4 placed where the 14 leave the register file
       farthest
     - 18
     - stopped at route, +17.3 ps
     - not reached

More clusters did not bring more groups within reach, because each layout
also moved the slack from which the room is derived. The register-group
siting with 14 clusters gave the most groups within reach and the most
slack, and it stands. Two faults were found on the way: a cluster centre
over the register file's SRAMs found no free bin, so the search now widens,
and the first room figures read the drive of every loaded corner instead of
SS alone, which made the reach too long until the query was held to the SS
libraries.

Room and reach
--------------

.. code-block:: text

   spare_room: one stage 55.8 ps (90th percentile of 2811 cells); wire out and
     back 3.325 ps/um + 0.00467 ps/um2 (drive 14.0 kohm, 35.7 ohm/um, 0.172 fF/um)
   spare_room: 45 register groups, 5 without room for a spare stage      partition
   spare_room: one stage 51.5 ps (90th percentile of 8069 cells); wire out and
     back 3.509 ps/um + 0.00494 ps/um2 (drive 14.0 kohm, 35.8 ohm/um, 0.181 fF/um)
   spare_room: 86 register groups, 7 without room for a spare stage      top

.. list-table:: ``checks/spare_check``, rule reach
   :header-rows: 1

   * - Layout
     - Within reach
     - Out of reach, listed
   * - partition, base, and the set-base ECO's
     - 38 of 45
     - 7
   * - top, base, and the set-base ECO's
     - 67 of 86
     - 19
   * - partition, LPDDR5X-9600
     - 36 of 45
     - 9
   * - top, LPDDR5X-9600
     - 59 of 86
     - 27

The Design plan (Spare cells) names the groups and how a fix there is made.
The ``SEQ_ERRORS`` count of ``dev0`` is 33.8 um from the nearest cluster
against a reach of 31.1 um, and that of ``dev1`` 28.2 um against 30.8 um.

The set-base ECO
----------------

The ECO's target netlist takes the frozen layout's 216 spare and tie cells
and their 32 tie nets by name, and the take-on kept all of them in place.
It added 107 cells, removed 23 and moved 5, none of them spares, and
``make eco-spare-check`` found the ECO's spares equal to the frozen
layout's at both levels.

Sign-off
--------

A first sign-off run of the base partition with the spares, on the working
build, passed every check but the goal on placed cells (19,020 against
19,000), the fault of row 36 of the Design review, which the new goals mend:
setup +38.6 ps, hold +6.0 ps, IR drop 0.82%, and ``equiv``, ``lvs`` and
``structure`` passed with the spares in.

The whole sign-off of both grades ran on one clean checkout with an empty
home folder, ``make signoff-9600`` from ``07177a6`` and ``make signoff``
from ``2d9f106`` side by side. The first ``make signoff-9600`` found two
faults, both mended before the run that counts:

* the LPDDR5X-9600 top's sign-off read +3.2 ps of hold at FF, under the
  +4 ps goal, on ``g_lane[2].u_lane.held_data[41]`` into the ingress SRAM's
  write data, where the flow's extraction had read +7.5 ps. The grade's top
  ECO stage now pads hold to 10 ps (``ECO_HOLD_MARGIN``): 13 HB1 cells,
  hold +6.6 ps at sign-off, setup unchanged at +27.5 ps;
* the scan check's new broken copy read the wrong module at the top.

A CI run on a clean clone of ``07177a6`` had also failed the floorplan and
layout checks on the spare flops, which ``2d9f106`` counts apart. ``make
signoff-9600`` then ran again at ``425e523``, and the checkout of ``make
signoff`` moved to ``425e523`` before its scan checks' broken copies, the
only step of ``make signoff`` that the change reads.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold (ps)
     - IR drop
     - Placed cells
   * - ``btc_channel``
     - SIGNOFF PASS
     - +38.6, +6.0
     - 0.82%
     - 19,020 (goal 19,216)
   * - ``btc_top``
     - SIGNOFF OPEN, ``drc`` on ``M4.W.3`` (2,279 markers) alone
     - +50.9, +5.3
     - 1.31%
     - 36,842 (goal 39,378)
   * - ``btc_channel_base_invalidate``
     - SIGNOFF PASS, its seven goals met
     - +38.7, +5.9
     - 0.82%
     - 19,104
   * - ``btc_top_base_invalidate``
     - SIGNOFF OPEN, ``drc`` on ``M4.W.3`` (2,279 markers) alone
     - +50.9, +5.3
     - 1.31%
     - 36,842 (goal exactly 36,842)
   * - ``btc_channel_9600``
     - SIGNOFF PASS
     - +27.5, +6.0
     - 0.76%
     - 19,534
   * - ``btc_top_9600``
     - SIGNOFF FAIL on ``gatesim``, OPEN on ``M4.W.3`` (2,273 markers)
     - +27.5, +6.6
     - 1.36%
     - 37,100

``make signoff`` passed 53 of 55 steps in 130 minutes (the two tops OPEN on
the ``tool:`` row) and ``make signoff-9600`` 38 of 39 in 74 minutes (the
top's sign-off). Every own check and its broken copy passed: flat timing
+49.3/+5.3 ps (base), +49.3/+5.3 ps (ECO), +31.1/+6.7 ps (grade); flat
``ch_clk`` 312.1 ps and 39.5 ps skew (base), 300.2 ps and 46.5 ps (grade);
``core_clk`` 485.7/53.8 ps and 451.0/60.1 ps; hold cells 987 and 989;
placed cells without spares 111,680 and 113,994; the drc markers checks
found every marker inside a nested SRAM; the outline check found the grade's
outline, pins and top floorplan equal to the base layouts'; the grade's
views were built and read back.

The grade's top fails ``gatesim`` on ``reset_core`` with the simulator's
third start state on the synthesised netlist:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 1312 s
           fail synth/test=reset_core: fails from seed3: BENCH FAIL, after:
           [18305.000 ns] ERROR: core_rst_n missed the drain of mem2 (0 fills
           in flight, mem2_rate 1)

The test waited its full 500 ns for four fills of channel 2 that did not
come, so its rate request found none in flight. The same test passed on the
RTL, on the routed netlist with the same start state and on the synthesised
netlist with the other start states, and release 1.2's synthesised top,
which differs only through the partition's timing views, passed it. The
cause was not found, and the failure stays listed. In ``make
signoff-9600``, the power comparison that ``grade-9600-layout-cells`` labels
release 1.1 now reads the base grade's layouts of the same checkout, which
carry spares; the label was not changed.

``make views``, ``make views-check`` and ``make views-check-bad`` on the same
checkout, at ``ee419ec``, built the set-base ECO design's views with spare
cells in 4 minutes. The top timed on the partition's per-mode views is
within 1.9 ps of its sign-off (setup 52.76 against 50.91 ps in the
functional modes at SS, hold 5.25 against 5.30 ps at FF), and the broken
copies failed on the missing clock and the truncated parasitics.
