Top placement closure
=====================

The first placement of the top (commit ``64be504``) missed ``core_clk`` by
249 ps at the slow corner, with a total of -51.7 ns over 1,414 endpoints, at
85% density along a 70 um spine.

The worst paths started at the response router's staging registers and ran
through about 15 levels of logic and a 290 ps wire into the write pins of the
reorder buffer SRAMs. The host response queues had a second cause: the lane's
``rsp_ready`` input (450 ps of input delay) fanned out to all 1,246 queue
entries through the bypass. The event counters and the register read mux
followed once these were cut.

The fixes, all in commit ``8c04aa6``, were:

* register the reorder SRAM write (enable, slot and data) next to the macro,
  with registered heads on the staging FIFOs,
* let the host bypass take only an empty output register, and read the queue
  through a one-hot pointer,
* count the 32-bit counters in two 16-bit halves with a registered carry, the
  read value including a pending carry,
* widen the spine to 99.792 um and raise the placement density to 0.65, which
  keeps the top's logic near the spine instead of along the band.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS
     - TNS
   * - 0
     - first placement, 70.4 um spine, density 0.55
     - -249.4 ps
     - -51.7 ns
   * - 1
     - reorder write registered, host bypass, counter split
     - -92.4 ps
     - about -1.7 ns
   * - 2
     - spine 99.8 um, density 0.65
     - -137.3 ps
     - about -0.9 ns
   * - 5
     - late-select counters, registered router and reorder heads
     - +11.8 ps
     - 0
   * - final
     - exact counter output, one-hot counter select, command copy
     - +71.2 ps
     - 0

Seeds 2 to 5 gave +62 to +95 ps. A spine of 90.3 um gave 0 ps and one of
109.7 um gave -183 ps (a host write pointer path). The placed wire length fell
from 510,000 to 350,000 um. The top bench gave the same results before and
after, with 4.000 lookups/ns in the workload run.

After the flow SDC was corrected (commit ``7f2ffc3``) the same layout read
+15.3 ps, TNS 0, in the flow's own timing. Hold was not judged: it reads
-7.8 ps on the memory read-data inputs with ideal clocks, before any tree.
