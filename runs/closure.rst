Closure of the margins, the memory port's hold and the ECO stage
================================================================

These runs start from the whole sign-off at ``525aac7`` (Whole sign-off at the
outline goals), whose layout met every limit but left thin margins: top IR
drop 1.99% against its 2.0% share, flat ``ch_clk`` insertion 347 ps against
350 ps, partition setup +8.6 ps, and 1,599 hold cells on each partition's
memory inputs. Layouts were judged on copies of the flow, with
``signoff run --only ir`` between layouts, before the changes went into the
flow and ``make signoff`` ran from clean checkouts.

ECO stage
---------

The repair on extracted wires that routing used to end with moved into a
stage of its own (``flow/eco.tcl``, ``eco.odb``), which also routes again the
nets of any router violation and fills the rows. On the ``525aac7`` partition
it mended the setup miss that routing left::

   route SS: worst setup slack -9.2 ps, total negative slack -70.5 ps, worst hold slack 39.3 ps
   route scan_shift_FF: worst setup slack 463.8 ps, total negative slack 0.0 ps, worst hold slack -1.6 ps
   eco SS: worst setup slack 5.6 ps, total negative slack 0.0 ps, worst hold slack 39.3 ps
   eco scan_shift_FF: worst setup slack 463.9 ps, total negative slack 0.0 ps, worst hold slack 2.2 ps
   Cells added: 226 (218 HB1xp67, 3 HB2xp67, 2 HB3xp67, 1 HB4xp67, 2 BUFx2)
   Cells resized: 88 (buffers and delay cells, 25 of them to LVT)

A first version extracted the layout itself before calling the repair. The
repair then undid its own rounds ("timed in full, it ended worse than it
began") and left -8.9 ps, so the stage lets the repair extract. On the final
layouts below, routing left no miss at either level, and the stage changed
no cell (``reports/eco_changes.rpt``: 0 added, 0 removed, 0 resized).

Hold padding at the memory port
-------------------------------

The cause and the first attempt are in Forwarded clock from the tree, and the
top's grid. The fix that landed is that attempt's partition: ``mem_clk``
taken from the tree net near the port registers, the three clock pins
together at the centre of the south row, and the memory ports timed from the
forwarded clock in ``scan_shift`` too. A second variant kept the clock pins
at the east end and took ``mem_clk`` from a tree net within 80 um. Its setup
and hold were as good (flow +38.5 ps, +10.1 ps), but the ``ch_clk`` latency
stayed at 316 ps rise and 354 ps fall against 285 ps and 334 ps with the pins
in the middle, because the switch and the tree's root stay at the east edge,
so the centred pins were kept.

``flow/hold_report.tcl`` on the routed databases of ``85b12a6``:

.. list-table::
   :header-rows: 1

   * - Hold cells
     - ``525aac7``
     - ``85b12a6``
   * - partition, all
     - 3,696 (271.8 um2)
     - 1,753 (104.1 um2)
   * - partition, memory inputs
     - 1,599
     - 348
   * - partition, scan links in the pipeline
     - 1,732
     - 1,285
   * - top, all
     - 4,605
     - 4,644 (299.6 um2)
   * - top, scan links
     - about 2,700
     - 2,500
   * - top, memory ports
     - none of note
     - 731, about one on each ``memK_wdata`` bit

The top's new memory-port cells come from the outputs, which now leave with
their clock: at FF ``u_channel0/mem_wdata[10]`` arrives 220 ps after
``mem0_hi_clk`` against ``memK_clk`` at 198 ps, and one HB1 cell gives the
10 ps margin. Over the four partitions and the top the hold cells fell from
19,389 to 11,656.

The top's IR drop
-----------------

With M7 straps every 5.4 um the drop at the partitions' pins halved, but the
first attempt's ``VSS`` drop of 4.7% in the south strip remained to explain.
The IR map of a top with the unchanged partition (clock pins at the east end)
showed the same spot, smaller: 7.3 mV along the bottom row (y = 0) under each
partition, rising towards the middle, against 0.6 mV one row up. In the DEF
the ``VSS`` M5 straps under the partitions start at y = 0.369 um, because the
memory pins on M5 along the south edge hold them off, so the bottom ``VSS``
rail has no via to them and is fed only from the channels, 119 um apart. The
centred clock pins put the clock ports' buffers in the middle of that rail,
hence 32.9 mV. The floorplan now cuts the bottom row under each partition
(``flow/btc_top_macros.tcl``); rows 1 and up use rails that the straps reach.
With that cut, M2's global-route reserve at 0.2 left one gcell edge at the
north-east corner of channel 0 a track short, and 0.15 routed clean.

.. list-table::
   :header-rows: 1

   * - Top, ``signoff run --only ir``
     - Worst drop
     - Where
   * - ``525aac7`` (M7 every 10.8 um)
     - 13.9 mV, 1.99%
     - ``VDD`` at the partitions' supply pins
   * - M7 every 5.4 um, pins at the east end
     - 7.3 mV, 1.04%
     - ``VSS``, bottom row under partition 0
   * - M7 every 5.4 um, centred pins
     - 32.9 mV, 4.70%
     - ``VSS``, bottom row under partitions 1 and 3
   * - the same with the bottom row cut
     - 7.2 mV, 1.03%
     - ``VSS`` and ``VDD`` at the spine's SRAMs

The whole sign-off reads 1.31% (9.2 mV) on the same layout, because it takes
its activity from the bench's workload.

Whole sign-off at ``85b12a6``
-----------------------------

``make signoff`` from a clean checkout, eight threads: the partition was
laid out in 91 s and the top in 167 s. The partition passed; the top failed
on one item besides the ``tool:`` row::

   FAIL  gatesim      23 of 24 items passed, 1263 s
           fail final/test=errors: fails from seed1, seed2, ones: BENCH FAIL
   [13524.500 ns] ERROR: host1 page 0x27b58d tag 0x0650: hit on a line that no request had fetched

The run ``errors`` reuses host tags while they are outstanding, which the
specification allows, with answers in any order. The bench paired a hit with
the first outstanding request of that tag, a first-touch miss. The RTL runs had
not met that order. The bench now
pairs a hit only with a request that could hit (``75f3694``).

``flat_timing`` failed in ``scan_shift`` with hold -138.7 ps at FF on 1,184
memory inputs, because its constraints still timed the memory ports from the
tester clock, which the top's shift constraints no longer do. With the same
rule as the top's (``54d33af``) it passed on that run's files: setup
+31.8 ps, hold +9.2 ps. Every other own check and broken copy passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``525aac7``
     - ``85b12a6``
     - Held to (Design plan)
   * - partition setup, hold
     - +8.6 ps, +5.7 ps
     - +41.5 ps, +9.2 ps
     - +20 ps, +4 ps
   * - top setup, hold
     - +27.1 ps, +4.2 ps
     - +33.1 ps, +9.4 ps
     - +20 ps, +4 ps
   * - flat setup, hold
     - +27.1 ps, +5.2 ps
     - +31.8 ps, +9.2 ps
     - no negative slack
   * - partition IR drop
     - 0.52%
     - 0.72%
     - 0.9%
   * - top IR drop
     - 1.99%
     - 1.31%
     - 1.8%
   * - ``ch_clk`` insertion and skew, flat, SS
     - 347.1 ps, 38.4 ps
     - 306.9 ps, 34.1 ps
     - 330 ps, 80 ps
   * - ``core_clk`` insertion and skew, flat, SS
     - 451.1 ps, 45.0 ps
     - 488.9 ps, 47.8 ps
     - 600 ps, 100 ps
   * - power, partition and top
     - 34.5 mW, 190.6 mW
     - 34.1 mW, 188.8 mW
     -
   * - placed cells, partition and top
     - 22,365 and 40,676
     - 20,360 and 41,115
     -
   * - top ``M4.W.3`` markers, all inside nested SRAMs
     - 1,575
     - 1,913
     - ``tool:`` row

Whole sign-off at ``54d33af``
-----------------------------

``make signoff`` from a clean checkout of ``54d33af``, with the bench and
flat-timing fixes, rebuilt the same layouts (partition 91 s, top 149 s) and
gave the same figures as the table above. 21 of its 22 steps passed. The
one that failed is the top's sign-off step, which counts only SIGNOFF PASS::

   OPEN  drc          3 of 4 items passed, 1863 s
           fail rule/M4.W.3: 1913 of 'M4 vertical width may not be an even
           integer multiple of its minimum width' at (205.16, 105.10) in btc_top ...
   SIGNOFF OPEN btc_top (not signed off): 28 passed; open: drc; not applicable:
   frozen, antenna, rebuilt, faults, record

``gatesim`` passed with the bench's pairing rule. ``make drc-markers-check``
found all 1,913 markers inside nested SRAMs and no other judged rule, so the
``tool:`` row stays true. Flat timing passed in every mode (setup +31.8 ps,
hold +9.2 ps), and the clock tree check gave ``ch_clk`` 306.9 ps and 34.1 ps,
``core_clk`` 488.9 ps and 47.8 ps. Every own check's broken copy failed as
it must.

``make views`` built every view from that layout, and ``make views-check``
read them all back. The top timed on the partition's per-mode models agreed
with sign-off within 1 ps in both functional modes, where the ``525aac7``
layout was 42.6 ps apart, but ``scan_shift`` at SS stayed 12.6 ps apart
(383.2 ps against 395.8 ps of setup slack), over the 10 ps tolerance, so the
check fails. The worst ``scan_shift`` path at SS is the top's own
850 ps ``set_max_delay`` from ``u_register_port.access_address[3]`` to
``u_register_file.held_counter[20]``, which no partition model touches: the
views' parasitics (the flow's extraction, written to SPEF) give it 434.3 ps
of delay, 12.6 ps more than sign-off's own extraction reads. The check was
not changed. That run was made on the ``85b12a6`` build, whose layouts and
sign-off figures are the same.

Release runs
------------

``signoff run --release`` on the ``54d33af`` build, one level at a time:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
   * - ``btc_channel``
     - SIGNOFF PASS, 29 checks
   * - ``btc_top``
     - SIGNOFF FAIL, 29 checks pass, ``drc`` fails on the 1,913 ``M4.W.3``
       markers, since a release admits no pending row

Release 1.0 is therefore not declared.

Views check with sign-off's extraction
--------------------------------------

The 12.6 ps of ``scan_shift`` at SS came from the parasitics, not from the
models. On the register-port path the router's own extraction gave each net
about 10% more capacitance than the extraction that sign-off runs (12.09 fF
against 10.98 fF on ``net3170``, ``tools/logs/extraction.txt``), and no
setting of that extraction came nearer. The hand-off SPEF is now extracted
by OpenROAD from the final DEF, with the platform's via resistances on the
cut layers, which gives the same file as sign-off's parasitics but for its
date line.

``make views`` and ``make views-check`` on a clean clone of ``66296aa``,
whose layouts equal those of ``54d33af`` (same DEF checksums):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Views
     - Sign-off
     - Difference
   * - ``func_full`` and ``func_reduced``, SS
     - setup
     - 34.98 ps
     - 33.11 ps
     - +1.87 ps
   * - ``scan_shift``, SS
     - setup
     - 395.79 ps
     - 395.83 ps
     - -0.04 ps (was -12.6 ps)
   * - every mode, FF
     - hold
     - 9.40 ps
     - 9.43 ps
     - -0.03 ps

The check passed, and its broken copy (``make views-check-bad``) failed on
the missing clock and on the truncated parasitics, as it must.

Whole sign-off at ``df845e0``
-----------------------------

``make signoff`` from a clean checkout of ``df845e0``, with each level's
settings moved into its setup file, the hand-off SPEF from sign-off's
extraction and the set-base ECO added beside the frozen flow. It rebuilt the
same layouts and gave the same figures as the ``54d33af`` run, and 21 of its
22 steps passed. The partition got SIGNOFF PASS (setup +41.5 ps, hold
+9.2 ps). The top got SIGNOFF OPEN with 28 checks passing and only the
``M4.W.3`` row open, 1,913 markers again, which ``make drc-markers-check``
found all inside the nested SRAMs. Flat timing passed in every mode (12.2
minutes), the clock tree check gave ``ch_clk`` 306.9 ps and ``core_clk``
488.9 ps of insertion, and every own check's broken copy failed as it must.
``runs/signoff.csv`` took the same figures.
