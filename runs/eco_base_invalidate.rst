Set-base invalidation by ECO
============================

The frozen RTL keeps a channel's cached lines across a set-base command, so
a lookup after a move to a table that differs can return the old table's bit
until its line is evicted. The runs ``+test=base_invalidate`` of both benches
expect what a user would, that lookups and flips behind the command work on
the new table and lookups ahead of it on the old one, and fail on the frozen
RTL (14 errors in the partition bench's first phase alone, at seed 1). The
change is made as an ECO on the frozen layouts, with
``make eco-base-invalidate``.

RTL change
----------

The patch (``eco/base_invalidate/rtl.patch``) changes only the lookup
pipeline. A set-base holds new words from its issue until the read, compare
and respond stages are empty and every line entry and parked slot is free.
The new base is staged at the respond stage and taken only then, the tag
store is swept clear in 64 cycles, and the command is answered as a
completion after the sweep. The benches on the patched copy and a review of
the change found faults in the drafts:

.. list-table::
   :header-rows: 1

   * - Draft
     - Failure
     - Cause and fix
   * - sweep with the reset's ``clearing``
     - partition ``commands``: watchdog, 64 words unanswered after the first
       set-base
     - the reset sweep also holds the input crossing FIFO, whose read
       pointer is then shown to the write side as full. The set-base sweep
       (``base_sweep``) no longer holds the FIFO
   * - new base taken at the respond stage
     - partition ``base_invalidate`` phase "misses just ahead of a set-base":
       2 answers with the new table's bit, 8 fills against 6 fill bits
     - fills of lookups ahead of the command were issued after the base had
       changed. The base is staged in ``base_next`` and taken once every
       entry is free, behind a second clock gate
   * - command answered at the respond stage
     - review (Design review, row 23): eight fills on the old base were sent
       up to 20 ns after the answer
     - the command is marked done when the base is taken and answered as a
       completion. A temporary monitor in a hand-run copy then found no fill
       after any answer on another base in ``base_invalidate``, ``moves``
       and ``commands``

With the final patch every run of both frozen run lists passed on the
patched RTL, as did ``moves``, ``base_invalidate`` with seeds 1 to 3
(partition) and 1 to 2 (top), in Verilator builds without optimisation.

Layout change
-------------

The ECO starts from the frozen partition's ``final.odb``. Synthesis of the
patched copy gives 17 new registers and one clock gate. The target netlist
(``target.tcl``) gives every register its master in the frozen layout,
rebuilds both scan chains in the frozen order from ``scan/chains.txt`` and
puts the 17 new registers at the end of chain 0. The routed partition then
takes on the target netlist, keeping every cell and wire that still serves.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Cause and fix
   * - synthesised netlist taken on directly
     - all 5,386 scan flops became plain flops again, 8,960 nets changed
     - the synthesised netlist has no scan. The target netlist now carries
       the frozen masters and chains
   * - target netlist, timing repaired by the router
     - 784 cells added, 663 of them ``HB1xp67`` hold buffers; ``ch_clk``
       skew 164 ps before repair
     - the new clock gate was hung on a leaf of its own and drove the 15 base
       flops with no tree buffer, so they were clocked early against the
       fill address registers. The new gate now takes the old gate's leaf, a
       copy of its tree buffer and a place beside it
   * - clock branch copied, first patch
     - 54 cells added, 3 removed, 0 resized, 5 moved
     - superseded by the patch that answers after the sweep
   * - final patch
     - 784 cells added, 678 of them hold buffers
     - one net of the change broke the slew and capacitance limits, and the
       router's repair on extracted wires, once it had that to mend, also
       padded 853 endpoints that met hold only narrowly. Slew and
       capacitance are now mended at placement, before routing
   * - final patch, slew mended at placement
     - 106 cells added, 26 removed, 0 resized, 11 moved
     - kept

Figures of the router on the final layout, against the frozen partition:

.. list-table::
   :header-rows: 1

   * - Scene
     - Frozen setup / hold
     - ECO setup / hold
   * - ``func_full`` SS
     - +36.8 / +35.4 ps
     - +36.7 / +35.4 ps
   * - ``func_full`` FF
     - +196.9 / +9.6 ps
     - +196.9 / +9.0 ps
   * - ``scan_shift`` SS
     - +314.9 / +35.4 ps
     - +314.9 / +35.4 ps
   * - ``scan_shift`` FF
     - +480.9 / +9.6 ps
     - +480.9 / +9.0 ps

The top's layout is the frozen one. Its DEF is copied into the ECO's folder,
its GDS is merged again with the changed partition's GDS, and its sign-off
reads the changed partition's abstract.

Sign-off
--------

``signoff run signoff/btc_channel_base_invalidate.toml --record`` on a clone
of ``258d438``, whose frozen layouts were rebuilt there and equal those of
``54d33af`` (same DEF checksums)::

   PASS  frozen       4 of 4 items passed, 60 s
   PASS  bench        18 of 18 items passed, 289 s
   PASS  mutants      2 of 2 items passed, 459 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS btc_channel_base_invalidate: 29 passed; not applicable:
   antenna, rebuilt, levels, faults, record

Runs of earlier states of the ECO: one stopped after ``design`` failed on 13
bench runs, one over the check's limit, which led to the run lists above;
one on the first patch failed only ``record``, because ``runs/signoff.csv``
had no row of the new configuration, and then passed with ``--record``
(setup +41.5 ps, hold +8.2 ps, 54 cells added).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen partition (``54d33af``)
     - With the ECO
   * - setup, hold (worst mode and corner)
     - +41.5 ps, +9.2 ps
     - +41.5 ps, +8.3 ps
   * - IR drop, power
     - 0.72%, 34.1 mW
     - 0.72%, 34.1 mW
   * - synthesised and placed cells
     - 16,095 and 20,360
     - 16,326 and 20,440
   * - cells added, removed, resized, moved; nets rerouted
     - n/a
     - 106, 26, 0, 11; 291
   * - mutants all and control, line and branch coverage
     - 100%, 90%, 98.9%, 98.8%
     - 100%, 90%, 98.9%, 98.8%

Own checks on the changed partition, on the same build: the scan shift check
flushed both chains (2,710 and 2,693 flops) and the reset state check found
6 of 6 control outputs known.

``signoff run signoff/btc_top_base_invalidate.toml --record`` on the same
build, after the partition's run::

   OPEN  drc          3 of 4 items passed, 1587 s
           fail rule/M4.W.3: 1913 of 'M4 vertical width may not be an even
           integer multiple of its minimum width' ...
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN btc_top_base_invalidate (not signed off): 28 passed; open:
   drc; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures equal the frozen top's: setup +33.1 ps, hold +9.4 ps, IR
drop 1.31%, 188.8 mW, 41,115 placed cells, mutants 86.7% and 80%. Its only
open item is the same ``M4.W.3`` row as the frozen top's, with the same 1,913
markers (1,868 on release 1.1's layouts and since, run record Release 1.2), which ``make drc-markers-check`` (run by hand on this run's
``drc`` folder with the changed partition's DEF) found all inside the nested
SRAMs. A first top run stopped at ``frozen``, which refuses a start equal to
the final layout, so the top's configuration has no ``[frozen]`` table and
holds its placed cells at the frozen count instead.

``checks/flat_timing`` with the frozen top's and the changed partition's
sign-off netlists and parasitics passed every mode and corner in 8.8
minutes: setup +32.4 ps (``func_full`` SS) and hold +8.3 ps (FF), against
+31.8 ps and +9.2 ps for the frozen hierarchy.

Not run on the ECO in this record: the clock tree check and the views. Both
were run later, with every other own check, by ``make signoff`` and ``make
views`` on a clean checkout of ``a58a114`` (Release 1.0 record).
