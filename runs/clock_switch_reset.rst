Clock switch and ch_rst_n
=========================

A ``ch_rst_n`` that fell during a change to the reduced rate could open both
gates of the clock switch, so ``ch_clk`` and the forwarded ``memK_clk`` got
phases far shorter than the 468.75 ps that the specification allows. This
record holds the cause, the repair in the RTL, the switch check that now
covers a reset at every point of a switch, and the new layouts and sign-off
runs of every configuration that the repair needed.

Cause
-----

The full-rate side took ``ch_rst_n`` from its own synchroniser on
``mem_hi_clk`` and asked for its source two edges after the fall. It opened
its gate once it saw ``lo_enable`` low, through a second synchroniser. The
reduced-rate side, on the slower ``mem_lo_clk``, still followed the select
until its own reset synchroniser had taken the reset. When ``lo_enable`` had
just risen, the full-rate side still saw the old 0 and opened as well, and
both gated clocks drove the merge cell. The break-before-make interlock held
only while the two sides asked for opposite sources.

The switch check released ``ch_rst_n`` once before its cases and never
asserted it during a switch, so its 544 cases could not show this.

Repair
------

The reset now enters the ``mem_lo`` domain alone. The edge that takes it
closes ``lo_enable`` and raises ``lo_held``. The full-rate side sees
``lo_held`` through a synchroniser and asks for its source as for a select
change, so it opens only once it has seen ``lo_enable`` low. It answers with
``hi_took_over``, and ``lo_held`` falls only after that answer has arrived
and the reset has been released. No step rests on two synchronisers
resolving in a given order. The ``mem_hi`` reset synchroniser is gone, and
each partition has one more flag and synchroniser on each side (Design plan,
Clock switch and Scan).

New switch cases assert ``ch_rst_n`` for 32 ns, the specification's minimum,
in steps of 125 ps from two ``mem_hi_clk`` periods before each select change
to 12 ``mem_lo_clk`` cycles after it, in both directions and at 6 phases of
``mem_lo_clk``. The bench clears the select three ``ch_clk`` edges after the
fall, as the transfer engine does, and requires every phase to be whole and
``ch_clk`` to run on ``mem_hi_clk`` from the reset to the end of the case.
``make clock-switch-check`` now runs at both grades' full rate.

.. list-table:: ``make clock-switch-check``, before and after the repair
   :header-rows: 1

   * - ``mem_hi_clk``
     - Cases (of them with a reset)
     - Before
     - After
   * - 937.5 ps
     - 2,144 (1,632)
     - 85 failures, shortest low phase 22.3 ps (``ch_rst_n`` 4.25 ns after
       ``select_lo`` 0->1)
     - PASS, shortest phase 468.750 ps
   * - 833.3 ps
     - 2,152 (1,608)
     - 66 failures, shortest low phase 39.9 ps
     - PASS, shortest phase 416.650 ps

Before the repair every short phase came in a switch to the reduced rate,
none in a switch to full rate. Two new broken copies of the switch (the
full-rate side taking the reset itself, and a reduced-rate gate that ignores
it) fail on short phases, so the check fails on 7 of 7 copies. A probe with
``ch_rst_n`` held for only 0.7, 1.5, 3, 6 and 12 ns, in steps of 40 to 50 ps,
gave no short phase at either grade. With resets that short the select is
not always cleared, so the switch returns to the reduced rate after the
release, which the bench counts as a failure to follow ``mem_hi_clk``. These
runs are probes and not part of the check.

New layouts
-----------

The repair changes the frozen partition, so both grades' partitions, the
set-base ECO on the base partition and both tops were laid out again rather
than changed by an ECO. Synthesis gives 16,121 cells per partition against
16,095. At the same settings the base partition overflowed global routing
by one horizontal track on 6 gcell edges at x = 54 to 56 um, y = 33 to
40 um:

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:21 usage:23 congestion:2
     bbox = (54.1500, 36.4800) - (54.7200, 37.0500) on Layer -

The gcells there held about 2,400 cell pins in 10 by 10 um, 1,104 of them
on 138 OA331 cells and 492 on AO32 cells, beside the parked-table
registers. The same column overflowed in the spare-cell runs (Spare cells).
A target density of 0.60 left 5 edges, 0.64 left 2 and routability-driven
placement left 7, so the density was not the cause. One site of padding on
each side of the OA331, AO332, AO333, OA332, OA333 and AO32 cells during
placement (``PLACE_PAD_MASTERS``) spreads them, and both grades' partitions
route clean.

.. list-table:: Partition flow figures at SS (hold at FF)
   :header-rows: 1

   * - Layout
     - Overflow
     - Setup, route stage
     - Setup, final
     - Hold, final
     - Placed cells
   * - base, density 0.62, no padding
     - 6 edges
     - n/a
     - n/a
     - n/a
     - n/a
   * - base, padded
     - 0
     - +48.1 ps
     - +47.9 ps
     - +8.7 ps
     - 19,261
   * - LPDDR5X-9600, no padding
     - 0
     - +31.9 ps
     - +22.7 ps
     - +10.4 ps
     - n/a
   * - LPDDR5X-9600, padded
     - 0
     - +27.9 ps
     - +25.0 ps
     - +7.9 ps
     - 19,284

The partition now places 19,261 cells (19,045 without its 216 spares),
over the 19,216 that its sign-off goal allowed as its share of the 115,000
placed cells of all levels (4 x 19,000 and 39,000). The route stage's repair
on global routes, at +11.3 ps before it, resized 2,173 cells and added 212
buffers. The set-base ECO's partition, which is handed off, places 19,331.
The top places 36,988 (36,610 without spares), so the whole block stays
under 115,000 with either partition, and the shares of the goals are now
4 x 19,200 and 38,200 cells, with the spares counted on top. A first
re-split to 4 x 19,100 and 38,600 held the frozen partition but not the
ECO's (19,331 against 19,316), whose sign-off failed on that goal alone.

Hold at the top
---------------

The first sign-off of the new base top read +2.1 ps of hold at FF in
``scan_shift``, under the +4 ps that the Design plan holds, where the flow
read +5.6 ps:

.. code-block:: text

   slack  min  hold  0.002098  g_lane[1].u_lane.held_data[4]$_DFFE_PP_/D  host1_req_data[4]
   slack  min  hold  0.003777  u_ingress_dev0.u_macro/wdata_in[21]        g_lane[2].u_lane.held_data[23]$_DFFE_PP_/QN

The LPDDR5X-9600 top had shown the same gap on the same kind of path with
the spare cells, and its ECO stage already padded hold to 10 ps. The base
top's ECO stage now does too (``ECO_HOLD_MARGIN``), which added 13 hold
cells, and sign-off then read +8.4 ps.

Spare reach on the new tops
---------------------------

The room that a spare fix has in each register group comes from the routed
slack, so the out-of-reach lists (``SPARE_OUT_OF_REACH``) follow each
layout, and the spare check failed on both new tops until their lists did.
The base top's setup slack at sign-off is +27.8 ps against +50.9 ps on the
previous layout, and 53 of its 86 groups are within reach (67 before), with
33 listed. The LPDDR5X-9600 top has 57 within reach and 29 listed. The
partitions' lists still hold. The ``SEQ_ERRORS`` count of ``dev0`` is now
within reach at the base top.

Timing views in shift
---------------------

``make views-9600-check`` first failed: the top timed on the partition's
``scan_shift`` FF view read -20.9 ps of hold where sign-off, on the
partition's abstract, read +6.8 ps.

.. code-block:: text

   u_request_router.g_output[1].u_output.head_data[31]  ->  u_channel1/req_data[31]
     u_channel1/scan_clk (btc_channel)   327.18   (after u_channel1_scan_clk_delay04446, HB4)
     library hold time                    78.12
     slack (VIOLATED)                    -20.93

The partition's shift constraints create one clock on both ``scan_clk`` and
``core_clk``, and a timing model relates every arc of a clock to its first
pin. The core-side inputs were therefore timed against ``scan_clk``, which
the top feeds through a delay cell, and not against ``core_clk``, which
clocks their registers. The model's copy of the constraints now gives each
pin a clock of its own. The same check then read +7.01 ps against +6.78 ps,
and the timer notes that a model cannot know that the two pins switch
together, which the views check expects in shift alone (the paths between
the two pins inside a partition are timed by the flat timing check).

Sign-off
--------

``make signoff`` and ``make signoff-9600`` ran side by side on one clean
checkout from ``789d950``, after a first ``make signoff`` at ``873fa1c`` had
shown the base top's hold and the partition's placed-cell share. Failed
steps were run again once their settings were mended (README, Status).

.. list-table:: Sign-off of every configuration
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold
     - IR drop
     - Placed cells
   * - ``btc_channel``
     - SIGNOFF PASS (28 checks)
     - +60.8, +7.6 ps
     - 0.52%
     - 19,261
   * - ``btc_top``
     - SIGNOFF OPEN, ``M4.W.3`` (2,283 markers)
     - +27.8, +8.4 ps
     - 1.31%
     - 36,988
   * - ``btc_channel_base_invalidate``
     - SIGNOFF PASS (29 checks); 92 added, 22 removed, 8 moved
     - +52.5, +7.6 ps
     - 0.52%
     - 19,331
   * - ``btc_top_base_invalidate``
     - SIGNOFF OPEN, ``M4.W.3`` (2,283 markers)
     - +27.8, +8.4 ps
     - 1.31%
     - 36,988
   * - ``btc_channel_9600``
     - SIGNOFF PASS (28 checks)
     - +27.4, +6.0 ps
     - 0.62%
     - 19,284
   * - ``btc_top_9600``
     - SIGNOFF OPEN, ``M4.W.3`` (2,326 markers)
     - +32.9, +6.8 ps
     - 1.36%
     - 37,074

The LPDDR5X-9600 top's ``gatesim`` passed all 24 runs, among them the
``reset_core`` run on the synthesised netlist that had failed with the
previous layout. The cause of that failure was not found, and it did not
come back.

``make layout-targets`` misses one target: the partition's standard cells
draw 5.750 mW at the workload, over release 1.0's 5.703 mW (5.756 against
5.709 mW with the set-base ECO, ``make eco-layout-targets``). Its clock power
is 1.448 mW (1.38 mW in release 1.1), and its wires are 3.5% longer than on
the previous layout with spares (182,569 against 176,415 um). No attempt
to recover it was made in this run.

The bench's figures, now from answered lookups: 4.000 per ns at full rate,
3.509 with uniformly random channels and 3.183 at reduced rate at the base
grade; 4.000, 3.603 and 3.174 at the LPDDR5X-9600 grade. ``make
throughput-window`` (``3dda4cb``, on the RTL) read 3.193 at reduced rate in
the bench's window, 3.199 in a 20,000-cycle window and 3.208 in a window
after 5,000 cycles of settling, and 4.000 at full rate in each.

The reset state check now judges every control output: 7 of 7 at the
partition and 30 of 30 at the top, at both grades and on the ECO's
layouts. Its broken copies make a command valid and a write-data valid
unknown at each level, and the check rejects both. The check as it was
passed the partition's copy with an unknown ``mem_wdata_valid`` (6 of 6).
