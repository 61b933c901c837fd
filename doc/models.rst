Protocol models
===============

The ordering and replay rules of the bias-table cache are checked with two
small Murphi models in ``model/``. The message model follows the words and
transfers between the top, one partition and its memory controller. The
pipeline model follows one partition cycle by cycle, with its stages, line
entries, parked slots and stores. Both are explicit-state models at the
smallest size at which requests collide, so every interleaving at that size is
checked.

Running the models
------------------

The models need the ``rumur`` model checker (Debian package ``rumur``). The
make fragment ``model/model.mk`` generates each verifier single-threaded,
compiles it with ``-O2 -mcx16`` and runs it. Include the fragment in the top
Makefile and run:

.. code-block:: sh

   make model            # both models, logs in build/model/
   make model-mutants    # each fix taken out in turn, every one must be caught

``make model`` fails when a verifier reports an error, crashes or runs past
ten minutes. The models are not part of CI. ``make model-mutants`` edits a
copy of a model to remove one rule, and it fails unless the verifier reports
the expected error for every such copy.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Run time
     - Result
   * - ``messages.m``
     - 2 lines of 2 pages, 3 requests, one ``ch_rst_n`` and one ``core_rst_n``
     - 1,459,116
     - 55 s
     - no error
   * - ``pipeline.m``
     - 1 set of 2 ways, 3 lines of 2 pages, 2 line entries, 2 parked slots,
       3 requests
     - 307,533
     - 169 s
     - no error

Run times are for one thread. About two thirds of the pipeline model's time is
spent proving the liveness property. The message model was also tried with 4
requests. It had explored 10.5 million states after 333 s without finishing,
so it is kept at 3 requests.

Properties
----------

Both models check the same three things:

* Data. Every lookup answer, every cached bit outside an open flip and every
  bit in memory equals the reference bias. A flip is reported done only once
  memory holds its bit, and memory keeps that bit afterwards, including across
  ``ch_rst_n``.
* Order. Each lookup returns the reference bias at the moment it entered the
  channel, so it sees exactly the flips that entered before it.
* Deadlock freedom. From every reachable state, a state in which every request
  has been answered can still be reached. This is a liveness property, which
  also finds loops that make no progress. The environment can stop sending
  requests and resets at any point, so a reset cannot hide a deadlock.

A message that arrives in a state that does not expect it is an error. This
covers read data for a fill that is not outstanding, ``wdone`` with no
write-back outstanding, a second write-back before ``wdone``, a fill
identifier used twice and memory traffic during a rate handshake. The pipeline
model also checks that no way is evicted while a line entry or the flip unit
holds it, that no two entries hold one way or one line, and that a replayed
request hits the way its entry holds.

Message model
-------------

Lookups, flips and set-rate commands enter the partition one at a time, in
order. The partition keeps a cache of both lines, a queue of waiting requests
for each line and the command answers in order. The memory controller takes
fill and write-back commands from one command channel. It returns the two
read beats of a fill in order, while fills with different identifiers
complete in any order. It takes the two write beats and pulses ``wdone`` in
order. A read that follows a write to the same line returns the written data.

The rate change runs as the interface specification states. The partition
stops issuing and waits until no fill data is due and no write data is left
to send. It then drives ``rate`` and switches the clock on ``rate_ack``.

``ch_rst_n`` clears the controller, the command and write data channels and
the clock switch. The partition then issues the write-back again, followed by
every fill whose data had not all arrived. ``core_rst_n`` clears the cache,
the queues and the answers. The transfer engine completes a write-back whose
command has been sent and drops read data for fills that were in flight, by
identifier.

The message model leaves out the following:

* the replacement policy. Any line with nothing waiting on it can be evicted
  at any time, which covers every policy.
* the pipeline timing and the table sizes, which the pipeline model covers.
* the set-base command, unsupported opcodes and the device sequence checks.
* more than one reset of each kind, and more than 3 requests.

Pipeline model
--------------

Each rule firing is one ``ch_clk`` cycle. In that cycle the memory
controller can return one read beat, accept the command on offer, pulse
``wdone`` and offer a new request at the input FIFO output. The stages are
evaluated from respond back to issue, so a stage sees table changes made
later in the pipeline in the same cycle.

.. list-table::
   :header-rows: 1

   * - Stage or unit
     - Behaviour in the model
   * - fetch
     - input FIFO output register. The request enters the channel here.
   * - issue
     - the oldest parked request whose entry has its data replays first. A
       new request otherwise issues if a parked slot is free and enough line
       entries are free.
   * - read
     - reads the tag store and both ways of the line store
   * - compare
     - matches the line entries first, then the tags. It allocates a line
       entry for a miss or a flip and starts the flip unit for a replayed
       flip.
   * - respond
     - answers, or parks the request in its slot in arrival order
   * - fill
     - the victim way is chosen freely among ways that nothing holds. Each
       beat is written through the beat register in the following cycle,
       and issue is held for that cycle.
   * - flip unit
     - writes the modified word, reads the line in two cycles and loads the
       write-back register
   * - write-back
     - command, two beats in the two following cycles, ``wdone``

The pipeline model leaves out the following:

* the second set. Sets share only the entries and slots, which three lines in
  one set already fill.
* the 128-bit word and the way exchange by ``page[7]``. A page stands for a
  word, and each beat carries one page.
* the crossing FIFOs, the response FIFO and its back-pressure.
* the rate change and the resets, which the message model covers.
* a write data channel with back-pressure. The controller takes write beats
  at once.
* ordering of the command answers, which the message model covers.

Findings
--------

Each finding below was a counterexample from a model. It is written as a
scenario that you can replay at the partition ports. ``mutants.sh`` keeps
each one as a mutant that must still be caught.

**Fill issued ahead of a loaded write-back** (message model, mutant
``fill_before_write``). The specification orders write-backs first only after
``ch_rst_n``. A line can be evicted once its flip has loaded the write-back
register, and a refill that reaches the controller ahead of the write-back
reads the old bits.

The hazard depends on which command wins the command channel, so the bench
replays it as traffic with a check on command order:

1. Fill line L and flip page P of L from 0 to 1.
2. In the next cycles, send lookups of two other lines of L's set and then a
   lookup of P. Drive ``mem_cmd_ready`` at random.
3. Every write-back command of L must reach the controller before any later
   fill command of L, and the lookup of P must return 1.

**Write-back finished after core_rst_n** (message model, mutant
``orphan_write``). The transfer engine completes a write-back after
``core_rst_n``. If the partition accepts requests before that write reaches
DRAM, a lookup can see the bit of a flip that was never reported done. A
``ch_rst_n`` that then drops the write returns the page to its old bias, with
no flip in between.

1. Flip page P from 0 to 1. Let the controller take the write-back command
   and both beats, and hold ``wdone``.
2. Pulse ``core_rst_n`` for its minimum length.
3. Hold ``wdone`` for at least 100 cycles after the tag store has been
   cleared. ``req_ready`` must stay low for the whole time.
4. Pulse ``wdone``. The partition must then accept requests, and a lookup of
   P must return 1.
5. Repeat steps 1 and 2. Then pulse ``ch_rst_n`` in place of ``wdone``. A
   lookup of P must return 0.

The partition now follows the rule below: after the tag clear, issue stays
closed until the engine holds no write-back awaiting ``wdone`` (Partition,
Resets).

**Victim tag valid until the first beat** (pipeline model, mutant
``victim_tag_kept``). The first version of the model cleared the victim's tag
only with the first beat. Between fill issue and that beat, a flip to the
victim's old line missed because its way was held. It filled the same line
into the other way, so one line had two valid tags, and a lookup could hit
the old copy after the flip.

1. Fill line A into way 0 and line B into way 1 of one set, and let both
   entries be released.
2. Send a lookup of line C in that set. Its fill takes the way of A.
3. Before the first read beat returns, flip a page of A and then look that
   page up.
4. The lookup must return the new bias. No lookup of A may hit until A has
   been filled again.

The other mutants remove a rule that the architecture already states. Those
rules are: a way held by a live entry is never chosen as the victim, a
flip's entry and way stay held until the write-back register is loaded, an
entry stays live while requests are parked on it, stale read data is dropped
after ``core_rst_n``, and every outstanding fill is issued again after
``ch_rst_n``. Each one is caught.

Rules to be adopted
-------------------

The models had to decide the following points, which the specification does
not yet fix. Each is checked by the model named.

.. list-table::
   :header-rows: 1

   * - Rule
     - Model
   * - A fill never issues while the write-back register holds a line whose
       command has not been sent. This applies at all times, not only after
       ``ch_rst_n``.
     - messages, pipeline
   * - After ``core_rst_n`` the partition accepts no request until the
       write-back that its engine completes has had its ``wdone`` or has been
       cleared by ``ch_rst_n``. A flip that was not reported done before
       ``core_rst_n`` may or may not take effect, and every lookup after the
       release sees the same result.
     - messages
   * - The write-back register keeps its line until ``wdone``, so that the
       write-back can be issued again after ``ch_rst_n``. A second flip waits
       in its parked slot until the register is free.
     - messages, pipeline
   * - The victim's tag is cleared in the cycle that its fill issues, which
       must be a cycle without a tag read. A tag hit in compare on a way held
       by another live entry counts as a miss.
     - pipeline
   * - Line entries are allocated in compare, where there is only one request
       in any cycle, so a line never gets two entries. A new request issues
       only when the free entries outnumber the requests in read and compare
       that have no entry yet, and a parked slot is free. The slot is held
       from issue until the request leaves respond.
     - pipeline
   * - A flip always parks on its entry. A flip to a cached line takes an
       entry that holds the hit way. It replays when it is the oldest request
       of its entry, the flip unit is idle and the write-back register is
       free.
     - pipeline
   * - Issue is held from the cycle in which a replayed flip is in read or
       compare until its line is in the write-back register. The flip unit
       then owns the line store for three cycles (write, two reads).
     - pipeline
   * - A ``ch_rst_n`` during a rate change ends the change at full rate. The
       partition then changes to the requested rate again through the
       handshake. A set-rate command is answered once the rate in force
       equals the requested rate. The partition design instead runs again
       only a set rate that its transfer engine had not finished when it
       took the reset (Partition, Resets) and stays at full rate
       otherwise. Both choices are free of deadlock, but only the model's
       choice keeps the rate in force equal to the ``RATE`` register.
     - messages
   * - ``core_rst_n`` returns the requested rate to full. A rate handshake in
       progress is completed first, because the handshake lies in the
       ``ch_clk`` part that ``core_rst_n`` does not clear. The partition
       design instead keeps the rate in force across ``core_rst_n``, while
       ``RATE`` reads 0.
     - messages
   * - A flip to the bias that a page already has is answered in order after
       every earlier command. It is therefore never reported done before an
       earlier flip of the same page has its ``wdone``.
     - messages
   * - The controller can raise ``rate_ack`` while a write still waits for
       DRAM. That write's ``wdone`` can come after the clock switch.
     - messages
