Top clock tree and routing
==========================

The top was taken through the clock tree, routing, fill and GDS for the first
time at commit ``1319bf3``, on the partition abstract written from the placed
partition. It routes cleanly, but its timing is not closed, and the stages
after placement do not yet load the partitions' timing views, so no path into
or out of a partition is timed there.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS SS
     - TNS
     - Hold SS / FF
     - Overflow
     - Router DRC
   * - 1
     - first settings
     - global route
     - -101.4 ps
     - -749.4 ps
     - +24.3 / +10.0 ps
     - 54% of the die over capacity
     - not run
   * - 2
     - ports wired to partition pins left unbuffered
     - global route
     - -102.0 ps
     - -755.3 ps
     - +24.2 / +10.0 ps
     - 44 edges
     - not run
   * - 5
     - lower M4 and M6 reserves
     - detailed route
     - -118.1 ps
     - -833.4 ps
     - +10.2 ps (FF)
     - 0
     - 274 on M4
   * - 6
     - SRAMs on a 0.216 um grid
     - final, GDS
     - -111.7 ps
     - -767.0 ps
     - +29.2 / +11.0 ps
     - 0
     - 0

In run 1 the port buffers of the memory pins were placed in the channels and
the spine, since no rows lie under the partitions, and the memory wires ran
along the south edge. The overflow left in run 2 sat at the partition corners
beside the spine and went once the M4 and M6 reserves were lowered. The 274
violations of run 5 all lay at the pin edge of the middle SRAM column, where
an M5 track fell on the inner end of its M4 pins, and moving the column by
0.108 um cleared them.

The -111.7 ps of run 6 is all ``reg_clk`` chain links from a ``core_clk``
lockup latch into register-port flops. Commit ``8993e21`` bounds those as a
crossing, which gives +3,630 ps on that group on the same layout.

The ``core_clk`` tree is not balanced against the partitions. With the placed
partition views the partition clock pins carry 114 to 140 fF and no internal
insertion, and the estimate across the hierarchy is about 830 ps of insertion
and 490 ps of spread, against 600 ps and 100 ps. Views written from the routed
partition brought that to about 634 ps and 263 ps in a scratch run, and
loading the views in the repair corners then stopped global routing after
7,048 repair buffers. The next steps are views from the routed partition, the
partition clock pins tapped about 130 ps earlier, and repair that reads the
views.
