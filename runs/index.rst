Runs
====

Each row is one run of the flow that decided something. The figures are the
flow's own at the slow corner (SS) with 5% OCV, the 10% SRAM derate and the
setup uncertainty, unless the row names a sign-off run. Records of the runs
are in the files beside this one.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (cells)
     - Record
   * - first placement
     - ``64be504``
     - partition
     - place
     - +37.0 ps
     - 0
     - not judged
     - n/a
     - n/a
     - 6,362 um2, 52.3%
     - Trial synthesis and the parked-lookup count
   * - first placement
     - ``64be504``
     - top
     - place
     - -249.4 ps
     - -51.7 ns
     - not judged
     - n/a
     - n/a
     - 85% density
     - Top placement closure
   * - placement closure
     - ``8c04aa6``
     - top
     - place
     - +71.2 ps
     - 0
     - -7.8 ps (ideal clocks)
     - 0 at trial global route
     - n/a
     - 57% in top bins
     - Top placement closure
   * - first route
     - ``5632983``
     - partition
     - final, GDS
     - +0.5 ps
     - 0
     - +11.0 ps (FF)
     - 0
     - 0 router, DRC and LVS pass
     - 6,802 um2, 56%
     - Partition clock tree and routing
   * - landing
     - ``ce1b2c5``
     - top
     - place
     - +31.7 ps
     - 0
     - not judged
     - n/a
     - n/a
     - 81% core, partitions included
     - Top placement closure
   * - first route
     - ``1319bf3``
     - top
     - final, GDS
     - -111.7 ps
     - -767.0 ps
     - +11.0 ps (FF)
     - 0
     - 0 router
     - 57,552 um2, 81%
     - Top clock tree and routing
   * - sign-off
     - ``a588c5e``
     - partition
     - sign-off, SIGNOFF PASS
     - +3.0 ps
     - 0
     - +10.1 ps
     - 0
     - DRC and LVS pass
     - 3,631 um2 of cells
     - Partition sign-off
   * - clock tree of LVT buffers
     - ``632cf92``
     - partition
     - final, GDS
     - +6.2 ps
     - 0
     - +11.7 ps (FF)
     - 0
     - 0 router
     - ``ch_clk`` 322 ps insertion (derated), 77 ps skew
     - First full sign-off
   * - south strip, 5:1 strip
     - ``632cf92``
     - top
     - final, GDS
     - +2.2 ps
     - 0
     - +10.5 ps (FF)
     - 0
     - 0 router
     - 613.008 x 122.58 um
     - First full sign-off
   * - partitions first on the chains
     - ``793ebf7``
     - top
     - final, GDS
     - +15.6 ps
     - 0
     - +11.3 ps (FF)
     - 0
     - 0 router
     - 6,216 um2 of cells
     - First full sign-off
   * - make signoff, clean checkout
     - ``f4cb396``
     - partition
     - sign-off, SIGNOFF PASS
     - +8.6 ps
     - 0
     - +5.7 ps
     - 0
     - DRC and LVS pass
     - 3,641 um2 of cells
     - First full sign-off
   * - make signoff, clean checkout
     - ``f4cb396``
     - top
     - sign-off, FAIL (``structure``), ``drc`` open
     - +27.1 ps
     - 0
     - +4.2 ps
     - 0
     - ``M4.W.3`` over nested SRAMs (pending, ``tool:``)
     - 6,254 um2 of cells
     - First full sign-off
   * - make signoff, clean checkout
     - ``525aac7``
     - partition
     - sign-off, SIGNOFF PASS
     - +8.6 ps
     - 0
     - +5.7 ps
     - 0
     - DRC and LVS pass
     - 3,641 um2 of cells, 22,365 placed
     - Whole sign-off at the outline goals
   * - make signoff, clean checkout
     - ``525aac7``
     - top
     - sign-off, SIGNOFF OPEN (``drc`` only)
     - +27.1 ps
     - 0
     - +4.2 ps
     - 0
     - ``M4.W.3`` over nested SRAMs (pending, ``tool:``)
     - 6,254 um2 of cells, 40,676 placed
     - Whole sign-off at the outline goals
   * - ``mem_clk`` from the tree, clock pins centred
     - ``19c1920`` (taken out)
     - partition
     - sign-off, SIGNOFF PASS
     - +41.5 ps
     - 0
     - +9.2 ps
     - 0
     - DRC and LVS pass
     - 3,462 um2 of cells, 20,360 placed
     - Forwarded clock from the tree, and the top's grid
   * - M7 every 5.4 um on that partition
     - ``64775c9`` (taken out)
     - top
     - sign-off stopped, ``ir`` FAIL (``VSS`` 4.7%)
     - +33.9 ps (flow)
     - 0
     - +8.5 ps (flow, FF)
     - 0
     - 0 router
     - M7 every 5.4 um
     - Forwarded clock from the tree, and the top's grid
   * - M7 every 10.8 um on that partition
     - working copy
     - top
     - route, 3 router violations
     - n/a
     - n/a
     - n/a
     - 0
     - 3 at ``u_ingress_host0``
     - n/a
     - Forwarded clock from the tree, and the top's grid
   * - ECO stage on the ``525aac7`` partition
     - ``06bdba1``
     - partition
     - final
     - -9.2 -> +5.6 ps
     - -70.5 -> 0
     - -1.6 -> +2.2 ps (flow, FF shift)
     - 0
     - 0 router
     - 226 cells added, 88 resized
     - Closure of the margins, the memory port's hold and the ECO stage
   * - ``mem_clk`` from the tree, clock pins at the east end
     - working copy
     - partition
     - final
     - +38.5 ps (flow)
     - 0
     - +10.1 ps (flow, FF)
     - 0
     - 0 router
     - ``ch_clk`` latency 316 ps rise (285 ps with centred pins)
     - Closure of the margins, the memory port's hold and the ECO stage
   * - M7 every 5.4 um, bottom row under the partitions cut
     - working copy
     - top
     - final, ``ir`` only
     - +30.0 ps (flow)
     - 0
     - +8.6 ps (flow, FF)
     - 0
     - 0 router
     - IR drop 1.03% (4.70% without the cut)
     - Closure of the margins, the memory port's hold and the ECO stage
   * - make signoff, clean checkout
     - ``85b12a6``
     - both
     - partition SIGNOFF PASS, top SIGNOFF FAIL (``gatesim``, bench pairing)
     - +41.5 ps, +33.1 ps
     - 0
     - +9.2 ps, +9.4 ps
     - 0
     - ``M4.W.3`` over nested SRAMs (pending, ``tool:``)
     - 20,360 and 41,115 placed
     - Closure of the margins, the memory port's hold and the ECO stage
   * - make signoff, clean checkout
     - ``54d33af``
     - both
     - partition SIGNOFF PASS, top SIGNOFF OPEN (``drc`` only)
     - +41.5 ps, +33.1 ps
     - 0
     - +9.2 ps, +9.4 ps
     - 0
     - ``M4.W.3`` over nested SRAMs (pending, ``tool:``)
     - 20,360 and 41,115 placed
     - Closure of the margins, the memory port's hold and the ECO stage
   * - views and views check, SPEF from sign-off's extraction
     - ``66296aa``
     - both
     - ``make views-check`` passed (was 12.6 ps over in ``scan_shift`` SS)
     - +34.98 ps (views), +33.11 ps (sign-off)
     - 0
     - +9.40 ps, +9.43 ps
     - 0
     - n/a
     - layouts of ``54d33af``
     - Closure of the margins, the memory port's hold and the ECO stage
   * - set-base ECO, first layout
     - working copy
     - partition
     - final
     - +36.8 ps (flow)
     - 0
     - +9.0 ps (flow, FF)
     - 0
     - 0 router
     - 784 cells added, 663 of them hold buffers
     - Set-base invalidation by ECO
   * - set-base ECO, clock branch copied, first patch
     - ``2e387ab``
     - partition
     - SIGNOFF PASS
     - +41.5 ps
     - 0
     - +8.2 ps
     - 0
     - 0
     - 54 cells added, 3 removed, 5 moved
     - Set-base invalidation by ECO
   * - set-base ECO, final patch, repair on extracted wires only
     - working copy
     - partition
     - final
     - +36.7 ps (flow)
     - 0
     - +11.4 ps (flow, FF)
     - 0
     - 0 router
     - 784 cells added, 678 of them hold buffers
     - Set-base invalidation by ECO
   * - set-base ECO, final patch, slew mended at placement
     - ``258d438``
     - partition
     - SIGNOFF PASS
     - +41.5 ps
     - 0
     - +8.3 ps
     - 0
     - 0
     - 106 cells added, 26 removed, 11 moved; 20,440 placed
     - Set-base invalidation by ECO
   * - set-base ECO, top with the changed partition
     - ``258d438``
     - top
     - SIGNOFF OPEN (``drc`` only, ``tool:`` row)
     - +33.1 ps (+32.4 ps flat)
     - 0
     - +9.4 ps (+8.3 ps flat)
     - 0
     - ``M4.W.3`` over nested SRAMs (pending, ``tool:``)
     - layout unchanged, 41,115 placed
     - Set-base invalidation by ECO
   * - make signoff, clean checkout
     - ``df845e0``
     - both
     - partition SIGNOFF PASS, top SIGNOFF OPEN (``drc`` only)
     - +41.5 ps, +33.1 ps
     - 0
     - +9.2 ps, +9.4 ps
     - 0
     - ``M4.W.3`` over nested SRAMs (pending, ``tool:``)
     - 20,360 and 41,115 placed
     - Closure of the margins, the memory port's hold and the ECO stage
   * - release runs, all four configurations
     - ``df845e0``
     - both, frozen and ECO
     - partitions SIGNOFF PASS, tops SIGNOFF FAIL (``drc`` only, a release
       admits no pending row)
     - +41.5 ps, +33.1 ps
     - 0
     - +9.2 ps (+8.3 ps ECO), +9.4 ps
     - 0
     - ``M4.W.3`` over nested SRAMs (pending, ``tool:``)
     - 20,360 (20,440 ECO) and 41,115 placed
     - Release 1.0
   * - make signoff with the set-base ECO, clean checkout
     - ``a58a114``
     - both, frozen and ECO
     - partitions SIGNOFF PASS, tops SIGNOFF OPEN (``drc`` only); 41 of 43
       steps
     - +41.5 ps, +33.1 ps (flat +31.8 ps, ECO +32.4 ps)
     - 0
     - +9.2 ps (+8.3 ps ECO), +9.4 ps
     - 0
     - ``M4.W.3`` over nested SRAMs (pending, ``tool:``)
     - 20,360 (20,440 ECO) and 41,115 placed
     - Release 1.0
   * - scan order along the tree, hold repair for misses only, read data
       delay cells, hold repair keeping the setup margin
     - ``49be8d1``
     - both
     - partition SIGNOFF FAIL on ``record`` alone (figures moved from the
       recorded ones), top ``drc`` open and ``record``
     - +51.4 ps, +27.3 ps
     - 0
     - +6.6 ps, +4.9 ps
     - 0
     - ``M4.W.3`` over nested SRAMs (pending, ``tool:``)
     - 18,832 and 36,645 placed; 60 and 612 hold cells
     - Area recovery on the frozen RTL
   * - make signoff with the set-base ECO, clean checkout
     - ``21a8a79``
     - both, frozen and ECO
     - partitions SIGNOFF PASS, tops SIGNOFF OPEN (``drc`` only); 43 of 47
       steps, the two ``eco_layout_targets`` steps passing when run again
       with ``ae12c7d``
     - +51.4 ps, +27.3 ps (flat +27.7 ps)
     - 0
     - +6.6 ps (+6.6 ps ECO), +4.9 ps (flat +4.9 ps)
     - 0
     - ``M4.W.3`` over nested SRAMs (pending, ``tool:``)
     - 18,832 (18,911 ECO) and 36,645 placed
     - Release 1.1
   * - release runs, all four configurations
     - ``21a8a79``
     - both, frozen and ECO
     - partitions SIGNOFF PASS, tops SIGNOFF FAIL (``drc`` only, a release
       admits no pending row)
     - +51.4 ps, +27.3 ps
     - 0
     - +6.6 ps, +4.9 ps
     - 0
     - ``M4.W.3`` over nested SRAMs (pending, ``tool:``)
     - 18,832 (18,911 ECO) and 36,645 placed
     - Release 1.1
   * - LPDDR5X-9600 partition at base settings
     - working tree before ``1282dbd``
     - partition
     - global route
     - +12.6 ps (tree)
     - 0
     - +30.2 ps
     - 31 on 18 gcell edges
     - n/a
     - 16,440 synthesised
     - LPDDR5X-9600 speed grade
   * - LPDDR5X-9600 kept layouts, working build
     - ``d79ca06``
     - both
     - partition SIGNOFF PASS, top every check but ``drc``
     - +24.0 ps, +27.6 ps (flat +26.0 ps)
     - 0
     - +8.0 ps, +6.0 ps (flat +6.0 ps)
     - 0
     - ``M4.W.3`` over nested SRAMs (pending, ``tool:``)
     - 19,463 and 36,544 placed; 58 and 632 hold cells
     - LPDDR5X-9600 speed grade
   * - make signoff-9600 and make signoff, one clean checkout
     - ``d79ca06``
     - both, the grade, release 1.1 and its ECO
     - grade partition SIGNOFF PASS, grade top SIGNOFF OPEN (``drc``
       only), 34 of 35 steps; release 1.1 as at ``21a8a79``, 45 of 47 steps
     - +24.0 ps, +27.6 ps (flat +26.0 ps)
     - 0
     - +8.0 ps, +6.0 ps (flat +6.0 ps)
     - 0
     - ``M4.W.3`` over nested SRAMs (pending, ``tool:``)
     - 19,463 and 36,544 placed; 58 and 632 hold cells
     - LPDDR5X-9600 speed grade
   * - release runs of the grade, both configurations
     - ``d79ca06``
     - both, the grade
     - partition SIGNOFF PASS, top SIGNOFF FAIL (``drc`` only)
     - +24.0 ps, +27.6 ps
     - 0
     - +8.0 ps, +6.0 ps
     - 0
     - ``M4.W.3`` over nested SRAMs (2,279, ``tool:``)
     - 19,463 and 36,544 placed
     - Release 1.2
   * - leakage at FF and SS, grade layout cells
     - ``75d1823`` on the ``d79ca06`` builds
     - both, the grade and release 1.1
     - reported, no target
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - partition 5.72 uW at FF, 86.7 uW at SS
     - Release 1.2
   * - spares after timing-driven placement, first version
     - ``520f07d`` (earlier draft)
     - partition, both grades
     - global route
     - n/a
     - n/a
     - n/a
     - 1 edge (base), 3 edges (grade)
     - n/a
     - 216 spare and tie cells
     - Spare cells
   * - spares legalised ahead of timing-driven placement, all four layouts
     - ``520f07d``
     - both, both grades
     - final, GDS
     - +39.5, +40.8, +25.0, +20.2 ps
     - 0
     - +6.9, +5.7, +7.5, +7.5 ps (FF)
     - 0
     - n/a
     - 216 and 378 spare and tie cells
     - Spare cells
   * - siting of the top's clusters, six variants
     - ``520f07d`` (settings on the command line)
     - top
     - final, or stopped at route
     - +17.3 to +40.8 ps
     - 0
     - n/a
     - 0, one variant 1 edge
     - n/a
     - 14 to 20 clusters; 56 to 67 of 86 groups within reach
     - Spare cells
   * - make signoff-9600 and make signoff with spare cells, one clean
       checkout
     - ``425e523`` (``make signoff`` from ``2d9f106``)
     - both, both grades and the ECO
     - partitions SIGNOFF PASS; base tops OPEN (``drc`` only); grade top
       FAIL (``gatesim``, one run) and OPEN (``drc``)
     - +38.6, +50.9, +27.5, +27.5 ps (flat +49.3, +31.1 ps)
     - 0
     - +6.0, +5.3, +6.0, +6.6 ps
     - 0
     - ``M4.W.3`` over nested SRAMs (2,279 and 2,273, ``tool:``)
     - 111,680 and 113,994 placed without spares; 987 and 989 hold cells
     - Spare cells
   * - clock switch with ch_rst_n across each switch, before and after the
       repair
     - ``7e71478`` (before: its parent's switch)
     - partition RTL, both grades
     - ``make clock-switch-check``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - before: 85 and 66 failing cases, shortest phase 22.3 and 39.9 ps;
       after: PASS, 468.750 and 416.650 ps
     - Clock switch and ch_rst_n
   * - partition with the repaired switch, density and placement variants
     - ``7e71478`` (settings on the command line)
     - partition, both grades
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 6 edges at 0.62, 5 at 0.60, 2 at 0.64, 7 routability-driven
     - n/a
     - n/a
     - Clock switch and ch_rst_n
   * - partition with padding of OA331, AO332 and AO32 cells
     - ``44da950``
     - partition, both grades
     - final, GDS
     - +47.9 and +25.0 ps
     - 0
     - +8.7 and +7.9 ps (FF)
     - 0
     - n/a
     - 19,261 and 19,284 placed
     - Clock switch and ch_rst_n
   * - make signoff and make signoff-9600 with the repaired switch, one
       clean checkout
     - ``789d950`` (failed steps again from ``b10f31e``, ``f2d2c7c``,
       ``d26c965``, ``d340cc0``)
     - both, both grades and the ECO
     - partitions SIGNOFF PASS; tops OPEN (``drc`` only)
     - +60.8, +27.8, +27.4, +32.9 ps (flat +26.4, +29.9 ps)
     - 0
     - +7.6, +8.4, +6.0, +6.8 ps
     - 0
     - ``M4.W.3`` over nested SRAMs (2,283 and 2,326, ``tool:``)
     - 112,790 and 112,968 placed without spares; 846 and 931 hold cells
     - Clock switch and ch_rst_n
   * - partition power: release 1.1's partition built again, and three
       changes to the tree and the repair, each measured by the sign-off
       ``power`` check alone
     - ``2c8d373``; ``14cce67`` with the setting on the command line
     - partition
     - final, GDS
     - +47.9 (none), +35.9 (power recovery), +43.0 (clusters of 30),
       +47.1 ps (slew aim 50 ps)
     - 0
     - +8.7 to +10.0 ps (FF)
     - 0
     - n/a
     - cells' power 5.642 (release 1.1), 5.750, 5.743, 5.644 and 5.572 mW
     - Partition power at the workload
   * - make signoff and make signoff-9600 with the partition's 50 ps clock
       tree, one clean checkout
     - ``78cd610`` (ECO top goal from ``cf7c94b``; ECO steps again from
       ``06e60cc``)
     - both, both grades and the ECO
     - partitions SIGNOFF PASS; tops OPEN (``drc`` only)
     - +49.0, +42.7, +27.4, +32.9 ps (flat +40.2, +29.9 ps)
     - 0
     - +9.3, +8.4, +6.0, +6.8 ps
     - 0
     - ``M4.W.3`` over nested SRAMs (2,256 and 2,326, ``tool:``)
     - 112,434 and 112,968 placed without spares; 916 and 931 hold cells
     - Partition power at the workload
