Partition power at the workload
===============================

The partition with the repaired clock switch and the padded placement drew
5.750 mW in its standard cells at the sign-off workload, over release 1.0's
5.703 mW, which release 1.1 set as the bound. The miss was 47 uW.

Where the power went
--------------------

The sign-off ``power`` check writes the power of every instance
(``power/instances.tsv``). The partition of release 1.1 was built again from
its commit (``2c8d373``) and its power taken the same way, so the two layouts
could be compared by kind of cell. Each figure is at TT on the workload's own
activity from the simulated routed netlist.

.. list-table:: Standard-cell power by kind, mW
   :header-rows: 1

   * - Cells
     - Release 1.1
     - Before (``14cce67``)
   * - scan flops
     - 2.941 (5,404)
     - 2.941 (5,408)
   * - clock tree buffers
     - 1.332 (510)
     - 1.401 (496)
   * - logic
     - 0.516
     - 0.541
   * - buffers from synthesis
     - 0.338
     - 0.298
   * - setup repair buffers
     - 0.168 (882)
     - 0.226 (1,039)
   * - slew and fanout buffers
     - 0.202
     - 0.189
   * - port buffers, clock gates, hold cells
     - 0.145
     - 0.155
   * - total
     - 5.642
     - 5.750

The flops' figure is almost all clock-pin energy and did not move. The tree
and the setup repair's buffers account for the rise. Cell leakage is under
0.01 mW at TT, so threshold swaps could not recover it.

Three attempts
--------------

Each was one change to the flow at ``14cce67``, laid out to GDS and measured
by the sign-off ``power`` check alone (``--only power``).

.. list-table::
   :header-rows: 1

   * - Change
     - Cells, mW
     - Clock, mW
     - ``ch_clk`` tree buffers
     - Flow setup, SS
   * - none
     - 5.750
     - 1.448
     - 461
     - +47.9 ps
   * - power recovery on the global routes (``repair_timing -recover_power``,
       30 ps of setup kept)
     - 5.743
     - 1.448
     - 461
     - +35.9 ps
   * - sink clusters of 30 registers in place of 20
     - 5.644
     - 1.352
     - 376
     - +43.0 ps
   * - leaf slew aim of 50 ps at SS in place of the libraries' 37.5 ps
     - 5.572
     - 1.273
     - 412
     - +47.1 ps

Power recovery resized 1,098 cells, 702 of them down, and gained 7 uW,
because three quarters of the power lie in the flops and the tree, which it
leaves alone. Larger clusters removed a fifth of the leaf buffers (302
against 382) and raised the tree's skew from 32 to 47 ps. The slew aim
follows from the flop's Liberty: the clock-pin energy of ``SDFHx1`` at TT
reads 0.511, 0.497 and 0.499 fJ at 5, 40 and 80 ps of slew, so sharper edges
only cost buffers. The tree then uses smaller leaves and fewer of them.

::

   before  Latency 234.2 - 266.3 ps, skew 32.2 ps, largest slew at a register 37.8 ps, wire 12715 um
   after   Latency 239.7 - 276.2 ps, skew 36.5 ps, largest slew at a register 49.7 ps, wire 12579 um

The slew aim was kept (``CTS_MAX_SLEW``, Design plan, Clock trees). Sign-off's
``clocks``, ``slack`` and ``electrical`` checks on that layout passed.

.. list-table:: Sign-off figures of the partition
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup, hold
     - +60.8, +7.6 ps
     - +49.0, +9.3 ps
   * - clock slew at the registers, TT (limit 60 ps)
     - 26.2 ps
     - 46.2 ps
   * - clock skew, latency
     - 20.0, 305.3 ps
     - 34.9, 298.5 ps
   * - port register skew from the mean (limit 30 ps)
     - 8.0 ps
     - 23.1 ps

The port registers now sit 23 ps from the mean arrival, against the
sign-off's 30 ps. The LPDDR5X-9600 partition keeps the libraries' aim and
its signed-off layouts.

The top laid out on the new partition kept its setup slack in the flow
(+30.1 ps against +22.7 ps), but twelve more of its register groups fell
out of the spare cells' reach, nine of them response router stages, and
seventeen listed ones came within it. The top's list follows the layout.

Sign-off
--------

``make signoff`` and ``make signoff-9600`` ran side by side on one clean
checkout of ``78cd610``. The set-base ECO top's goal of exactly the frozen
top's placed cells still named the previous layout's 36,988 and was set to
this layout's 37,024 (``cf7c94b``) before that step ran. Every step passed
except the three tops' sign-offs, each OPEN on the ``tool:`` row alone
(2,256 markers at both base tops, 2,326 at the LPDDR5X-9600 top).

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous sign-off (``789d950``)
     - This one
   * - partition: setup, hold, IR drop
     - +60.8, +7.6 ps, 0.52%
     - +49.0, +9.3 ps, 0.57%
   * - top: setup, hold, IR drop
     - +27.8, +8.4 ps, 1.31%
     - +42.7, +8.4 ps, 1.30%
   * - flat: setup, hold
     - +26.4, +7.6 ps
     - +40.2, +8.4 ps
   * - ``ch_clk`` insertion and skew, flat
     - 313.4, 36.5 ps
     - 319.4, 41.7 ps
   * - ``core_clk`` insertion and skew, flat
     - 466.4, 51.3 ps
     - 449.1, 49.7 ps
   * - partition cells' power, frozen and with the set-base ECO
     - 5.750, 5.756 mW
     - 5.572, 5.578 mW
   * - hold cells, placed cells without spares
     - 846, 112,790
     - 916, 112,434
   * - top synthesised cells
     - 28,614
     - 28,453
   * - partition LVT cells
     - 1,356 (7.0%)
     - 2,773 (14.5%)

The partition's LVT cells doubled. The tree's buffers are LVT in both
layouts and fewer now, so the rise is in logic cells, which the timing
repair chooses. Why it chose more of them on the new tree was not traced. Their leakage is 3.6 uW at TT, and no cell is SLVT. The
LPDDR5X-9600 layouts were equal to the previous sign-off's, and so were its
figures. The top's synthesis reads the partition's timing views, and with
the new views it gave 161 cells fewer.

The set-base ECO on the new partition
-------------------------------------

``make eco-layout-targets`` failed on the ECO's design: its flat ``ch_clk``
insertion was 334.1 ps against the 330 ps held, at the base registers, which
the ECO moves to a new clock gate on the old gate's leaf. The frozen
layout's repair had made the old gate LVT, while the new gate came from
synthesis as RVT.

::

   frozen  clkbuf_leaf_6_mem_clk (BUFx4)  59.3   u_base_gate (ICGx1 LVT)       22.6   base[0]/CLK  295.5 ps
   ECO     clkbuf_leaf_6_mem_clk (BUFx4)  62.1   u_base_take_gate (ICGx1 RVT)  33.4   base[0]/CLK  311.8 ps

The ECO's layout stage now gives the new gate the old gate's cell
(``06e60cc``), which brought the base registers to 301.7 ps. The ECO's
steps of ``make signoff`` were run again from that commit on the same build.

Every ECO step then passed but the ECO top's sign-off, OPEN on the
``tool:`` row alone. The ECO's flat ``ch_clk`` insertion is 324.1 ps, still
at the base registers, and its sign-off figures did not move: partition
+51.8 and +9.3 ps with 92 cells added, 22 removed and 9 moved, top +42.7
and +8.4 ps, flat +40.2 and +8.4 ps. ``make views`` and ``make
views-check`` on the same build read the top on the partition's views
within 1.6 ps of its sign-off.
