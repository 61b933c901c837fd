Partition
=========

The channel partition, ``btc_channel``, caches the bias table of one memory
channel. It takes one 46-bit word per ``ch_clk`` cycle from its input crossing
FIFO, looks the page up in a 2-way, 64-set cache of 512-bit lines, and writes
one 46-bit answer into its output crossing FIFO. Misses are merged by line,
filled over the memory port and replayed in order. Flips change the cached bit
and write the line back. The words, ports and resets are defined in the
Interface specification. This document describes how the partition is built,
so that you can debug it, time it and size it.

.. list-table::
   :header-rows: 1

   * - File
     - Module
     - Contents
   * - ``rtl/channel/btc_channel.sv``
     - ``btc_channel``
     - clock switch, reset synchronisers, FIFOs, SRAMs, pipeline and engine
   * - ``rtl/channel/cdc_fifo.sv``
     - ``cdc_fifo``
     - 32 x 46 crossing FIFO with Gray pointers and a three-word output buffer
   * - ``rtl/channel/lookup_pipeline.sv``
     - ``lookup_pipeline``
     - issue, read, compare and respond stages, SRAM port control, commands
   * - ``rtl/channel/line_table.sv``
     - ``line_table``
     - the 8 line entries, victim choice, tag store writes, fill requests
   * - ``rtl/channel/parked_table.sv``
     - ``parked_table``
     - ``PARKED_LOOKUPS`` parked slots, one list per entry, replay buffer
   * - ``rtl/channel/flip_unit.sv``
     - ``flip_unit``
     - flip read-modify-write and the 512-bit write-back register
   * - ``rtl/channel/transfer_engine.sv``
     - ``transfer_engine``
     - memory commands, fill identifiers, beat register, write-back, rate change

The instance names ``u_in_fifo``, ``u_out_fifo``, ``u_tag_store``,
``u_line_ram0``, ``u_line_ram1`` and ``u_clock_switch`` sit at the top of the
partition, so that the layout scripts find them directly.

Pipeline
--------

A word passes five stages. Every stage after fetch holds at most one word.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - fetch
     - The input FIFO reads its SRAM up to three words ahead into an output
       buffer, so the head word is always in a register.
   * - issue
     - Picks one word (a command answer, a replay or a new word), matches its
       line against the 8 line entries and the read and compare stages, and
       loads the read stage register.
   * - read
     - The tag store and both line SRAMs are read from the read stage
       register, with no logic in front of the address pins but the port
       multiplexer.
   * - compare
     - Checks both tags, selects the bit in each line SRAM and takes the hit
       way's bit into the respond register.
   * - respond
     - Writes the answer into the output FIFO (or a command answer into its
       command slot), parks the word, or hands it to the flip unit or the
       rate change.

A lookup that hits is issued in cycle 0, read in cycle 1, compared in cycle 2
and written into the output FIFO at the end of cycle 3. It is therefore in
the output FIFO four ``ch_clk`` cycles after it reached the input FIFO's
output, two cycles inside the specification's bound of six.

Stalls
~~~~~~

The SRAMs have one port each, so every write takes the read stage for a cycle.
The read stage then holds its word and the issue stage waits behind it.

.. list-table::
   :header-rows: 1

   * - Event
     - Stall
   * - fill beat
     - 1 cycle per beat, 2 per line. The tag write that makes the line valid
       is made in the cycle of the second beat.
   * - fill issue
     - The tag write that invalidates the victim way waits up to 15 cycles
       for a cycle in which the read stage is empty or held by a beat, and
       then takes 1 cycle.
   * - replay
     - 1 issue slot for each replayed word. Replays go ahead of new words.
   * - flip answered at respond
     - 3 cycles. Nothing issues behind a flip until it has left respond.
   * - flip with a write-back
     - 8 cycles, plus 1 for each fill beat that lands in them. The flip unit
       reads the line in two cycles and writes the changed word in a third.
   * - flip that finds the flip unit busy
     - 3 cycles when it parks, then 1 replay slot and the 8 cycles above once
       the unit is free. Only requests to its line wait behind it.
   * - command answer issued later
     - 1 issue slot, ahead of replays. Every flip with a write-back and every
       set rate is answered this way, and so is any command that finishes
       while an older one is still open.
   * - fifth open command
     - It waits at issue until the oldest command is answered, and the words
       behind it wait too.
   * - set table base
     - It waits at issue until every earlier command is answered.
   * - set rate behind a set rate
     - The second waits at issue until the first is answered.

Line store and tag store
------------------------

The line store is two 256x128 SRAMs, both addressed by ``{set, page[8:7]}``.
``u_line_ram0`` holds way 0 of the even words and way 1 of the odd words, and
``u_line_ram1`` holds the rest. A lookup reads the same word of both ways in
one cycle. The hit way's data is in ``u_line_ram1`` when the hit way differs
from ``page[7]``, and in ``u_line_ram0`` otherwise. A fill beat writes both
SRAMs in one cycle at two addresses, one word each (beat 0 carries words 0 and
1, beat 1 words 2 and 3). The flip unit reads a line in the same two-address
pattern.

The tag store holds one 21-bit word for each set.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [6:0], [7]
     - way 0 cache tag (``page[23:17]``) and valid bit
   * - [14:8], [15]
     - way 1 cache tag and valid bit
   * - [16]
     - replacement bit, the way that the next fill takes when both are valid
   * - [17], [18]
     - even parity of way 0 bits [3:0] and of bits [7:4]
   * - [19], [20]
     - even parity of way 1 bits [11:8] and of bits [15:12]

A way whose parity fails is treated as invalid, so the lookup misses, the line
is filled again and the word is rewritten with good parity. A cleared word
(all zeros) has good parity.

Line entries and parked requests
--------------------------------

A line entry stands for one line that requests must wait for. It is live from
the first request that needs its line until its count of member requests has
been zero for one cycle, that is until the last request parked on it has left
compare. The 8 entries are numbered 0 to 7, and an entry's number is also its
fill identifier on the memory port.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - ``FREE``
     - not in use
   * - ``WAIT_WAY``
     - a miss took the entry, and no way has been chosen yet
   * - ``FILL``
     - the way is chosen and invalidated, and the fill is requested or
       outstanding
   * - ``READY``
     - both beats are written and the tag is valid, so members replay. A flip
       to a cached line that must wait for the flip unit also takes its entry
       in this state.
   * - ``FLIP``
     - a flip to a cached line holds the line's way until its write-back
       register is loaded

Matching
~~~~~~~~

The issue stage compares the line of a new lookup or flip with the 8 entries
and with the words in the read and compare stages. The comparison uses only
registered values and is resolved in the issue cycle. It is also the flip
hazard check, because a flip is a request like a lookup. The word is issued in
one of three ways:

* A member of a live entry (or of the entry that the respond stage takes in
  the same cycle) will park on that entry at respond, whatever its lookup
  shows.
* A follower matches a word ahead of it in the pipeline but no entry. If that
  word takes an entry at respond, the follower becomes its member there.
* Any other word decides at respond from its own tag compare.

Each entry keeps the members that are parked on it in a list, in arrival
order. A member is counted from the cycle after its issue, and an entry cannot
free while a count is pending, so no request can park on a freed entry. An
entry whose count is zero takes no new members.

Misses and fills
~~~~~~~~~~~~~~~~

A new lookup or flip issues only when a parked slot and a line entry are
reserved for it. A word that parks or takes an entry at respond keeps its
reservation, and any other word returns it. Parking therefore never fails,
and replays never wait for a slot.

A miss to a line with no live entry takes the lowest free entry and parks on
it. The entry then chooses its victim way. A way that another live entry holds
(``FILL``, ``READY`` or ``FLIP`` in the same set) is never chosen, and a set
whose two ways are both held waits. Otherwise an invalid way is preferred,
and then the way of the replacement bit. The entry writes the tag store with
the chosen way invalid and its new tag, and moves the replacement bit to the
other way. After that write it requests its fill from the engine. Each entry
keeps a copy of its set's tag word, and every tag write updates the copies of
that set, so the write needs no read of the tag store.

Read data returns by identifier in any order, and beats of different fills
may interleave. Each beat is held in the engine's beat register for one cycle
and written into both line SRAMs in the next. The second beat's cycle also
writes the tag valid and moves the entry to ``READY``. Members then replay as
forced hits on the entry's way, oldest first, ahead of new words. Replays of
one entry keep their order, while entries are replayed lowest number first.

A lookup answered from a replay has the miss bit set. The lookup that took the
entry also has the fill bit set, and so has a flip that took the entry.

Flips
~~~~~

A flip reaches respond with the current bit of its page. A flip whose new
bias equals that bit finishes there with the write-back bit clear. A flip to a
cached line with no live entry takes an entry of its own in ``FLIP`` when the
flip unit is free. A flip that is a member of an entry replays in turn and
uses that entry. A flip to a line that is not cached takes a fill entry like a
lookup and parks on it.

Once it has its entry and the bit differs, the flip unit reads the line in two
cycles into the write-back register, with the new bias put in as the line is
captured. It then writes the changed 128-bit word back into its line SRAM.
This loads the write-back register, so the flip leaves its entry (a ``FLIP``
entry frees) and issue resumes. The unit then requests the write-back, and
the flip finishes after ``mem_wdone`` with the write-back bit set. Issue stays
stopped from a flip's issue until it leaves respond without starting the
unit, or until it is loaded, so no younger request can read its line in
between.

The write-back register keeps its line until ``mem_wdone``, so that the
engine can send it again after ``ch_rst_n``. The flip unit is therefore busy
for a whole memory round trip, and a second flip must wait without stopping
the channel:

* A flip to a cached line that reaches respond while the unit is busy takes a
  line entry in ``READY`` on its hit way and parks on it. Younger requests to
  that line park behind it, and every other line goes on.
* A parked flip replays only when the unit is idle, the engine holds no
  write-back, no flip is in the pipeline and no other flip has been taken for
  replay. The parked list whose head is such a flip waits, and the other
  lists keep replaying.
* The parked table tells the pipeline when it takes a flip for replay. From
  then until that flip reaches respond, a new flip at respond parks, because
  it may have passed the replay at issue.

Commands
~~~~~~~~

Every command (flip, set rate, set table base or an ignored code) takes a
slot of the 4-slot command queue at issue and keeps it until its answer is
written, so commands are answered in issue order. The slot holds the word as
it was issued. A command finishes in one of three places:

.. list-table::
   :header-rows: 1

   * - Command
     - Finishes
   * - ignored code, set table base, flip to the bias already held
     - at respond
   * - flip with a write-back
     - at ``mem_wdone``
   * - set rate
     - when the rate change has run

A command that finishes at respond while it is the oldest open command is
answered there. Any other command that finishes is marked done with its
result bits in its slot. The oldest slot, once done, is issued ahead of
replays and passes the pipeline like any word, and its slot frees when the
answer is written. Lookups continue past every open command. A flip that
waits for ``mem_wdone`` holds the flip unit, so the next flip parks, with the
requests to its line behind it.

A parked word keeps its command slot in its opcode field, which is 0 for every
word that can park (a lookup or a flip). The field is cleared again on
replay, so the answer echoes the opcode unchanged.

A set rate starts the rate change at respond, while older flips may still be
open. A set table base loads the base register at respond. Because it issues
only when no command is open, the write-back of an earlier flip always has
its address from the old base, also when ``ch_rst_n`` makes the engine send
it again.

The set-base ECO changes this (``eco/base_invalidate/rtl.patch``). From the
issue of a set table base, new words wait at the issue stage while
completions and replays go on. The base is staged at respond
(``base_next``), where the command is not answered. Once the read, compare
and respond stages are empty and every line entry and parked slot is free
(``cache_quiet``), the base register takes the staged value behind its own
clock gate, the command is marked done in its slot, and the tag store is
swept clear over 64 cycles (``base_sweep``). Its answer is then issued as a
completion, ahead of the waiting words.
Unlike the sweep after a reset, this one does not hold the input crossing
FIFO, whose write side keeps taking words. The issue stage therefore stops
for the drain, which lasts up to the slowest fill that is open, plus 64
cycles.

An unsupported lane opcode passes the pipeline without a cache access and is
answered at respond with bias 0.

Memory port
-----------

The transfer engine holds one command register, a record for each fill
identifier and one write-back. Each fill or write-back takes its full line
address from the base register when it is requested, so a later set table
base or a ``core_rst_n`` cannot change the address of a command that is
already queued. It loads the command register only when it is
empty, so a new command goes at most every second cycle, which is the rate at
which a line's two beats return. A write-back command goes ahead of any fill
command. The write-back's data beats follow once its command has been taken,
from a 256-bit output register. The engine holds the write-back until
``mem_wdone`` and takes no other write-back before it.

A set rate is answered only after the whole sequence of the Interface
specification's Rate change section has run. The engine stops new commands,
waits until no fill is outstanding, the command register is empty and no
write data is pending, drives ``mem_rate``, waits for ``mem_rate_ack`` to
equal it, then sets the clock switch's select and waits for ``lo_active`` to
follow. Lookups continue meanwhile, hits are answered and misses park. A set
rate to the rate in force is answered at once. Bit [21] of every answer is
the rate in force on ``ch_clk`` (``lo_active``) when the answer is written.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchroniser
     - Clears
   * - ``core_rst_n``
     - ``u_core_rst`` on ``core_clk`` (asynchronous assertion)
     - core side of both FIFOs. ``req_ready`` and ``rsp_valid`` are gated by
       its output and fall at once.
   * - ``core_rst_n``
     - ``u_cache_rst`` on ``ch_clk``, three stages, both edges synchronised
     - ``ch_clk`` side of both FIFOs, pipeline, line entries, parked slots,
       flip unit, base register and command queue
   * - ``ch_rst_n``
     - ``u_engine_rst`` on ``ch_clk``, three stages
     - transfer engine, ``mem_rate``, the clock switch select. The switch
       resets itself from the raw ``ch_rst_n``.

Every register other than the synchronisers' own takes its domain's reset
synchronously or has no reset. While the pipeline side is in reset, the
engine drops new fill requests, finishes a write-back that it holds, and
marks every outstanding fill stale so that its beats are dropped by
identifier. An entry asks for a fill only when its identifier is free again.
After release the tag store is cleared in 64 cycles, and only then does issue
start. Until then the input FIFO shows the core side a full FIFO, through its
own read-pointer crossing, so ``req_ready`` stays low and no other signal
crosses between the clocks.

Issue and the input FIFO stay held after the clear for as long as the engine
holds a write-back that it carried across the reset. The hold ends when that
write-back has its ``mem_wdone``, or when ``ch_rst_n`` has cleared the engine
and the controller, which loses the write. A lookup issued earlier could
return the bias of a flip that was never reported done, and a later
``ch_rst_n`` could then return the page to its old bias. Every lookup after
the release therefore sees the same result for such a flip.

While the engine is in reset, every entry in ``FILL`` forgets that its fill was
requested, and a flip waiting for ``mem_wdone`` goes back to requesting its
write-back. After release the write-back is requested first, and no fill is
requested until it is, so the controller sees the lost write-back before any
fill. Lookups continue through the reset, and hits are answered. A set rate
that the engine has not finished when it takes the reset runs again after
release. The engine takes the reset through its ``ch_clk`` synchroniser, so a
change to the reduced rate whose switch reaches ``mem_lo_clk`` while
``ch_clk`` is stopped is finished and answered first. A reduced rate that was
already in force is not requested again, so the channel stays at full rate
until the next set rate.

Clock gates
-----------

Registers with wide load enables sit behind ``clock_gate`` instances with
their test enable on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Register
     - Bits
   * - ``u_engine/u_beat_gate``
     - fill beat register
     - 256
   * - ``u_engine/u_wdata_gate``
     - write data output register
     - 256
   * - ``u_pipeline/u_flip_unit/g_half[0..1].u_gate``
     - write-back register, one gate per half
     - 2 x 256
   * - ``u_pipeline/u_parked_table/g_slot[*].u_gate``
     - parked slot, one gate per slot
     - 45 each
   * - ``u_pipeline/g_command[0..3].u_gate``
     - command queue word, one gate per slot
     - 46 each
   * - ``u_pipeline/u_base_gate``
     - table base register
     - 15

Sizing ``PARKED_LOOKUPS``
-------------------------

``PARKED_LOOKUPS`` sets the number of parked slots (16 to 48, default 48, the value the flow uses).
Nothing else in the design depends on its value. Every new lookup holds a
slot for its three cycles from issue to respond, and a lookup that misses
holds it until it replays. By Little's law the slots in use are the lookup
rate times the time each is held. With the lookup rate at its maximum of one
per cycle, a 2% miss rate and a fill latency of 120 cycles, the functional
minimum is ``1 x 3 + 1 x 0.02 x 120 = 5.4``, so 6 slots. The fill latency is an
assumption for the controller (100 ns to the last beat) plus the partition's
own cycles. Every legal value meets the minimum, and 16 slots hold a 2% miss
rate up to a fill latency of about 650 cycles. A burst of misses to one line
can park more lookups than any legal value. New lookups then wait at issue
while replays drain the table.

Cell counts from synthesis at the slow corner (RVT, SS) are given below. The
timing-driven runs use a period of 937.5 ps, and the synthesis estimate of the
layout missed it by 5 to 7 ps. Both figures are estimates, because the SRAM
views are typical only and nothing has been placed.

.. list-table::
   :header-rows: 1

   * - ``PARKED_LOOKUPS``
     - Cells, for area
     - Cells, timing-driven
     - Registers
   * - 16
     - 11,909
     - 11,917
     - 3,656
   * - 32
     - 13,740
     - 13,849
     - 4,514
   * - 48
     - 15,719
     - 16,433
     - 5,395

All three are well under the estimate of 24,000 cells for a partition, so
the largest legal value, 48, comes nearest to it.

Throughput
----------

A lookup that misses to a new line costs three slots beyond its own, two beat
writes and one replay, and the invalidate write mostly finds a free cycle.
Full rate therefore holds while ``1.0 x (1 + 3m) <= 1.067``, that is to about
2% of lookups filling (``m``). The partition bench's hits test measures
1.000 lookups per ns at full rate and 1.000 per ``ch_clk`` cycle at reduced
rate. A simulation with one lane sending a lookup in every ``core_clk`` cycle
at full rate, with a share of the lookups going to lines that are not cached,
measured the following.

.. list-table::
   :header-rows: 1

   * - Fills in 3000 lookups
     - Lookups per ns
   * - 0 to 45 (up to 1.5%)
     - 1.000
   * - 51 to 67 (1.7 to 2.2%)
     - 0.984 to 0.989
   * - 78 to 92 (2.6 to 3.1%)
     - 0.960 to 0.977
   * - 102 to 118 (3.4 to 3.9%)
     - 0.938 to 0.952
   * - 140 to 164 (4.7 to 5.5%)
     - 0.898 to 0.912

The measured limit (1.5%) is a little below the estimate, because an
invalidate that finds no free cycle in 15 still costs one, and fills come in
bursts that the input FIFO absorbs only in part.

Timing structure
----------------

The hit path starts at the SRAM clock and runs through the tag compare, the
check bits, the 128-to-1 bit select in each line SRAM and the way select into
``p_bias``. Nothing else shares that cycle, because the SRAM address comes
straight from the read stage register through the port multiplexer. Every
read stage stall is decided from registered terms, and the choices that
would otherwise lengthen the issue and respond paths are made a cycle early
(the next free entry, the entry to replay from, the victim way and its tag
word). The write data and command outputs of the memory port come straight
from registers.
