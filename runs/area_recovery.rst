Area recovery on the frozen RTL
===============================

Release 1.0 placed 122,555 cells, of which 11,656 were hold cells. This
record breaks down the cells that the layout added in 1.0, finds the cause of
each large class, and gives the figures of the layouts that followed the
fixes. The RTL, the outline, the constraints' budgets and the testbench are
unchanged.

Breakdown of release 1.0
------------------------

``make layout-cells`` (``checks/layout_cells``) compares each level's final
DEF with its synthesized netlist and sorts the cells that the layout added by
the name that the repair gave them. It reads the flow's hold report
(``flow/hold_report.tcl``) for the hold cells' endpoints and the sign-off
power run's ``instances.tsv`` for the power of each group. Run on the build
of the clean checkout ``a58a114``, whose layouts are release 1.0's, and on
its sign-off runs:

.. list-table:: Cells added by the layout, release 1.0
   :header-rows: 1

   * - Kind
     - Partition, cells
     - Partition, um2
     - Top, cells
     - Top, um2
   * - hold
     - 1,753
     - 104.07
     - 4,644
     - 299.55
   * - clock tree
     - 510
     - 73.91
     - 1,168
     - 164.24
   * - setup repair
     - 728
     - 54.95
     - 2,210
     - 161.11
   * - slew and capacitance repair
     - 617
     - 56.72
     - 1,646
     - 145.86
   * - port buffers
     - 660
     - 48.78
     - 2,572
     - 189.16
   * - scan lockups
     - 2
     - 0.44
     - 16
     - 3.50
   * - tie cells
     - 95
     - 4.16
     - 476
     - 20.82
   * - in all
     - 4,365
     - 343.02
     - 12,732
     - 984.24

.. list-table:: Hold cells by endpoint, release 1.0
   :header-rows: 1

   * - Endpoint
     - Partition
     - Top
   * - scan links
     - 1,338
     - 2,500
   * - memory port inputs (``mem_rdata``)
     - 348
     - 0
   * - memory port outputs (``memK_wdata``)
     - 0
     - 731
   * - register to register
     - 0
     - 866
   * - SRAM inputs
     - 21
     - 277
   * - register port
     - 0
     - 188
   * - core-side and other ports
     - 46
     - 82

Four partitions and the top held 4 x 1,753 + 4,644 = 11,656 hold cells.

.. list-table:: Standard cells' power by group at the workload, release 1.0 (mW)
   :header-rows: 1

   * - Group
     - Partition
     - Top
   * - registers
     - 2.945
     - 4.133
   * - clock tree
     - 1.345
     - 2.697
   * - logic
     - 0.847
     - 1.100
   * - slew and capacitance repair
     - 0.197
     - 0.805
   * - setup repair
     - 0.147
     - 0.646
   * - port buffers
     - 0.110
     - 0.492
   * - hold
     - 0.086
     - 0.138
   * - clock gates
     - 0.024
     - 0.119
   * - in all (``power_mw`` less ``macro_power_mw``)
     - 5.703
     - 10.132

The twenty largest standard cells of both levels are clock buffers. In the
partition (mW)::

   0.0195  BUFx12_ASAP7_75t_L  clkbuf_0_mem_clk
   0.0181  BUFx12_ASAP7_75t_L  clkbuf_0_sram_clknet_52045
   0.0181  BUFx12_ASAP7_75t_L  clkbuf_0_sram_clknet_02040
   0.0170  BUFx12_ASAP7_75t_L  clkbuf_0_sram_clknet_12041
   0.0169  BUFx12_ASAP7_75t_L  clkbuf_0_sram_clknet_42044
   0.0169  BUFx12_ASAP7_75t_L  clkbuf_0_sram_clknet_22042
   0.0169  BUFx12_ASAP7_75t_L  clkbuf_0_sram_clknet_62046
   0.0169  BUFx12_ASAP7_75t_L  clkbuf_0_sram_clknet_32043
   0.0164  BUFx12_ASAP7_75t_L  clkbuf_leaf_3_mem_clk
   0.0139  BUFx12_ASAP7_75t_L  clkbuf_leaf_8_mem_clk
   0.0130  BUFx12_ASAP7_75t_L  clkbuf_3_5__f_mem_clk
   0.0123  BUFx12_ASAP7_75t_L  clkbuf_3_7__f_mem_clk
   0.0123  BUFx12_ASAP7_75t_L  clkbuf_leaf_0_mem_clk
   0.0123  BUFx8_ASAP7_75t_L   clkbuf_leaf_9_mem_clk
   0.0122  BUFx12_ASAP7_75t_L  clkbuf_leaf_1_mem_clk
   0.0121  BUFx12_ASAP7_75t_L  clkbuf_leaf_4_core_clk
   0.0116  BUFx8_ASAP7_75t_L   clkbuf_leaf_10_mem_clk
   0.0116  BUFx8_ASAP7_75t_L   clkbuf_leaf_12_mem_clk
   0.0116  BUFx8_ASAP7_75t_L   clkbuf_3_1__f_mem_clk
   0.0115  BUFx8_ASAP7_75t_L   clkbuf_3_2__f_mem_clk

At the top (mW)::

   0.0225  BUFx12_ASAP7_75t_R  clkbuf_leaf_20__09151_
   0.0219  BUFx12_ASAP7_75t_R  clkbuf_leaf_17__09151_
   0.0214  BUFx12_ASAP7_75t_R  clkbuf_leaf_6__09151_
   0.0210  BUFx12_ASAP7_75t_R  clkbuf_leaf_19__09151_
   0.0204  BUFx12_ASAP7_75t_R  clkbuf_leaf_24__09151_
   0.0192  BUFx12_ASAP7_75t_R  clkbuf_leaf_12__09151_
   0.0190  BUFx12_ASAP7_75t_R  clkbuf_leaf_13__09151_
   0.0180  BUFx12_ASAP7_75t_R  clkbuf_0_sram_clknet_54931
   0.0179  BUFx12_ASAP7_75t_R  clkbuf_0_sram_clknet_104936
   0.0179  BUFx12_ASAP7_75t_R  clkbuf_0_sram_clknet_04926
   0.0178  BUFx12_ASAP7_75t_R  clkbuf_leaf_25__09151_
   0.0178  BUFx12_ASAP7_75t_R  clkbuf_0_sram_clknet_14927
   0.0178  BUFx12_ASAP7_75t_R  clkbuf_0_sram_clknet_44930
   0.0177  BUFx12_ASAP7_75t_R  clkbuf_0_sram_clknet_74933
   0.0177  BUFx12_ASAP7_75t_R  clkbuf_0_sram_clknet_34929
   0.0177  BUFx12_ASAP7_75t_R  clkbuf_0_sram_clknet_94935
   0.0177  BUFx12_ASAP7_75t_R  clkbuf_0_sram_clknet_114937
   0.0177  BUFx12_ASAP7_75t_R  clkbuf_0_sram_clknet_24928
   0.0177  BUFx12_ASAP7_75t_R  clkbuf_0_sram_clknet_64932
   0.0177  BUFx12_ASAP7_75t_R  clkbuf_0_sram_clknet_84934

Scan links
----------

Placement stitched each chain by rows, ahead of the clock tree. Timed at the
clock tree stage before hold repair, 936 of the partition's 5,386 scan links
held by less than the 10 ps hold margin, and every one of them joined two
flops on different leaves of the tree. Their skew was within 3 ps, but the
timer compares the launch clock's early arrival with the capture clock's late
one over the branches that the two flops do not share, and 5% OCV on some
130 ps of tree costs about 13 ps there. Links between flops on one leaf held
by 20 to 44 ps. At the top 875 of 8,570 links missed the margin in the same
way.

After the tree is built, ``flow/scan_order.tcl`` now takes each run of flops
between two lockups and walks the tree from the run's input, always on to
the nearest branch or flop, so that flops on one leaf follow each other and
neighbouring leaves come together. Each chain keeps its flops, its length
and its lockups, and each run keeps its last flop, so that the lockup or port
after it keeps its net. On release 1.0's placement, at the same stage:

.. list-table::
   :header-rows: 1

   * - Scan links
     - Partition, 1.0
     - Partition, along the tree
     - Top, 1.0
     - Top, along the tree
   * - on one leaf
     - 1,101
     - 4,899
     - 2,124
     - 7,345
   * - under the 10 ps margin before repair
     - 936
     - 5
     - 875
     - 30

In the partition the chains' wire, measured from cell to cell, fell from
22.1 mm to 15.7 mm.

Hold repair that padded ends that met the margin
------------------------------------------------

With the scan links fixed, the partition still took 646 hold cells on the
memory read data, more than 1.0's 348. Timed on the global routes, each
``mem_rdata`` bit held by 10 to 13 ps against the 10 ps margin before
repair, and by 31.6 ps once its port buffer was a delay cell, yet the
repair still put two or three HB1 cells on every bit. The router's hold
repair keeps slack in hand at ends that meet the margin narrowly, unless it
is told to pad only the ends that miss it (``hold_repair_options`` in
``tools/pnr_settings.tcl``). On the same clock tree stage, at global route:

.. list-table::
   :header-rows: 1

   * - Hold repair at global route, partition
     - Hold cells
     - ``mem_rdata`` bit 5, hold slack at FF after repair
   * - default
     - 546
     - +54.2 ps
   * - only ends that miss the margin
     - 4
     - +31.6 ps

The same setting removed the 731 hold cells of the top's ``memK_wdata``
outputs, which met the margin before repair.

Memory read data
----------------

The read data comes from the controller 0 ps after the forwarded clock and
is captured by the fill beat register behind its clock gate, about 8 ps
after the registers' mean arrival. Hold repair at the clock tree stage had
already resized each bit's port buffer into an HB2 delay cell. The port
buffers of ``mem_rdata*`` are now HB4 cells from the start
(``PORT_DELAY_PORTS`` in ``flow/btc_channel.cfg``) and kept from repair,
which gives about 40 ps at FF with the one cell that each bit needs anyway.
The minimum input delay stays 0 ps (Constraints notes, Forwarded clock and
hold at the memory port).

Setup at the top
----------------

The first top layout with these fixes closed with only +5.7 ps of setup in
the flow. Hold repair at global route had taken the top's setup slack from
+44.2 ps to +1.0 ps: its cells on the core-side inputs, which hold in
``scan_shift`` needs, lay on the worst ``core_clk`` paths. Hold repair now
keeps the setup margin (``repair_hold`` in ``flow/corners.tcl``), and the
top's repair on extracted wires aims at +20 ps (``ECO_SETUP_MARGIN``), the
slack that the Design plan holds at sign-off. The flow's final setup slack
at the top then rose to +22.7 ps.

Runs that failed on the way
---------------------------

* Global routing of the partition overflowed one gcell edge by one track
  twice, in the south centre where the 256-bit buses run to both line
  SRAMs: with the first chain order, sorted by rows of tree cells (scan
  wire 25.5 mm), and with the HB4 port buffers before the hold repair
  setting. The walk along the tree and the setting each left global routing
  clean.
* With the last flop of a run free to move, the scan output port was moved
  onto another flop's net. A later repair then buffered the wrong net, and
  sign-off's ``equiv`` and ``rtl`` checks failed on
  ``u_pipeline.u_parked_table.replay_data[21]``. Keeping each run's last
  flop fixed that. ``equiv`` and ``rtl`` passed on the next layout.
* One top layout ended with three router violations at the M4 pin
  ``wdata_in[29]`` of ``u_ingress_host0``, reached by a slew buffer 40 um
  away. The layouts after the setup fix routed clean.

Result
------

Sign-off runs of the layouts after these fixes, in the whole ``make
signoff`` from a clean checkout of ``21a8a79`` (run record Release 1.1), and
``make layout-targets`` on them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0
     - After the fixes
   * - hold cells, all levels
     - 5,000
     - 11,656
     - 852 (4 x 60 + 612)
   * - placed cells, all levels
     - 115,000
     - 122,555
     - 111,973 (4 x 18,832 + 36,645)
   * - standard cells' power, partition and top
     - no higher than 1.0
     - 5.703 and 10.132 mW
     - 5.642 and 10.074 mW
   * - setup slack at sign-off, partition and top
     - +20 ps
     - +41.5 and +33.1 ps
     - +51.4 and +27.3 ps
   * - hold slack at sign-off, partition and top
     - +4 ps
     - +9.2 and +9.4 ps
     - +6.6 and +4.9 ps
   * - IR drop, partition and top
     - 0.9% and 1.8%
     - 0.72% and 1.31%
     - 0.44% and 1.31%
   * - flat ``ch_clk`` insertion
     - 330 ps
     - 306.9 ps
     - 307.3 ps

.. list-table:: Cells added by the layout after the fixes
   :header-rows: 1

   * - Kind
     - Partition
     - Top
   * - hold
     - 60
     - 612
   * - clock tree
     - 510
     - 1,340
   * - setup repair
     - 933
     - 1,791
   * - slew and capacitance repair
     - 597
     - 1,514
   * - port buffers
     - 660
     - 2,566
   * - scan lockups and tie cells
     - 97
     - 492
   * - in all
     - 2,857
     - 8,315

The top's remaining hold cells lie mostly between registers (417) and on the
core-side inputs (79). The top's clock tree has 172 more buffers than in
1.0, and its clock power rose from 2.70 to 2.81 mW, which the cells that
went away more than make up.

Not tried
---------

* The repair buffers for setup, slew and capacitance, and sizing down in the
  ECO stage, because the targets were met without them.

* Each SRAM clock pin has a BUFx4 of its own, and the tree builder then
  drives that net with a BUFx12, so each SRAM clock pin costs about
  0.018 mW in two buffers (7 in each partition, 12 at the top).
* Tie cells: one for each constant pin, 476 at the top.
* The hold margin of the flow stays 10 ps.
* No SLVT library is loaded, so the SLVT share is 0%.
