Set-base invalidation by ECO
============================

The frozen RTL keeps a channel's cached lines across a set-base command, so
a lookup after a move to a table that differs can return the old table's bit
until its line is evicted. The runs ``+test=base_invalidate`` of both benches
expect what a user would, that lookups and flips behind the command work on
the new table, and fail on the frozen RTL (14 errors in the partition bench's
first phase alone, at seed 1). The change is made as an ECO on the frozen
layouts, with ``make eco-base-invalidate``.

RTL change
----------

The patch (``eco/base_invalidate/rtl.patch``) changes only the lookup
pipeline. A set-base holds new words from its issue until the read, compare
and respond stages are empty and every line entry and parked slot is free.
The new base is staged at the respond stage and taken only then, and the tag
store is swept clear in 64 cycles, as after a reset. Two faults of the first
drafts were found by the benches on the patched copy:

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

With the final patch every run of both run lists passed on the patched RTL,
as did ``moves``, ``base_invalidate`` with seeds 1 to 3 (partition) and 1 to
2 (top), and the random seeds that the ECO's run lists leave out (partition
seed 3, top seed 2), all in Verilator builds without optimisation.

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
   * - final
     - 54 cells added, 3 removed, 0 resized, 5 moved
     - kept

Figures of the router on the final layout, against the frozen partition:

.. list-table::
   :header-rows: 1

   * - Scene
     - Frozen setup / hold
     - ECO setup / hold
   * - ``func_full`` SS
     - +36.8 / +35.4 ps
     - +36.8 / +35.4 ps
   * - ``func_full`` FF
     - +196.9 / +9.6 ps
     - +196.9 / +9.0 ps
   * - ``scan_shift`` SS
     - +314.9 / +35.4 ps
     - +314.9 / +35.4 ps
   * - ``scan_shift`` FF
     - +480.9 / +9.6 ps
     - +480.9 / +9.0 ps

The top's layout is the frozen one. Its GDS is merged again with the changed
partition's GDS, and its sign-off reads the changed partition's abstract.

Sign-off
--------

SIGNOFF_RESULTS

Own checks on the changed partition, on the same build: the scan shift check
flushed both chains (2,710 and 2,693 flops) and the reset state check found
6 of 6 control outputs known.
