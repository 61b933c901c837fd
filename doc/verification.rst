Verification
============

Orihuela-BTC is verified by two self-checking testbenches written from the
Interface specification: one for the channel partition ``btc_channel`` and
one for the top ``btc_top``. Both compare every answer with a
transaction-level reference model and check the port rules in every cycle.
The sign-off command builds each bench with Verilator and runs it once for
every entry of its run list.

Partition bench
---------------

The partition bench (``tb/channel/btc_channel_tb.sv``) instantiates
``btc_channel`` once as ``dut`` with its default parameters, and a memory
controller model (``tb/common/mem_ctrl_model.sv``) on the memory port. The
reference model (``tb/common/btc_ref_pkg.sv``) is shared with the top bench.
The files are listed in compile order in ``tb/channel/files.f``.

Every run drives ``core_clk`` at 1.0 ns, ``mem_hi_clk`` at exactly
0.9375 ns, ``mem_lo_clk`` at 1.25 ns and ``scan_clk`` at 10 ns, with
``scan_mode``, ``scan_en`` and ``scan_in`` held at 0. The bench ignores
``+period_ns``. A run prints a line for each phase and a summary, and its last
line is ``BENCH PASS`` or ``BENCH FAIL``. A watchdog fails the run when no
word is answered for 20 us while words are outstanding, or when the run
passes 400 us of simulated time.

Reference model
~~~~~~~~~~~~~~~

The bias table in memory starts from ``initial_line()``, a fixed function of
the 28-bit line address, so the controller model and the reference agree on
every line that was never written. The reference takes each word in the
order that the partition accepts it. A flip changes the reference table at
that moment, so a lookup is compared with the bias in force at its own place
in the channel's request order. Lookups are matched by source and handle in
any order, and commands in order with each other.

For every answer the bench checks the following.

.. list-table::
   :header-rows: 1

   * - Field
     - Rule
   * - echoed fields
     - Bits [16:0] and [45:22] equal those of the request.
   * - bias (lookup)
     - The reference bias, or 0 for an unsupported opcode.
   * - miss
     - May be 0 only when a fill of the line, presented after the last
       ``core_rst_n``, has completed. Must be 0 for every lookup in the
       sustained hit windows.
   * - fill
     - Set only together with miss, and only when a fill of the line was
       presented after the request entered. In a phase with no reset, the
       fill bits add up to the fill commands.
   * - write-back
     - Set on a flip exactly when the new bias differs from the old one. In
       a phase with no reset, these bits add up to the write-back commands.
       The flip is answered only after a write holding the new bit has had
       its ``wdone``.
   * - rate
     - The rate in force, or the rate of a set-rate command still in
       flight. A set-rate answer carries its new rate.
   * - other commands
     - Miss, fill and write-back are 0.

At the end of each phase the bench waits until every word is answered and
the controller is idle, and then compares every line in memory with the
reference table. After ``core_rst_n`` the flips that were lost may or may not
have reached memory, so the bias of their pages is not checked until that
comparison, which then takes memory as the truth, or until a later flip sets
the page again.

Port checks
~~~~~~~~~~~

These are checked at every rising edge of the clock of the port.

.. list-table::
   :header-rows: 1

   * - Port
     - Rule
   * - request and response
     - ``req_ready`` and ``rsp_valid`` are 0 while ``core_rst_n`` is low.
       No request is taken until 64 ``ch_clk`` cycles after ``core_rst_n``
       is released. ``rsp_valid`` is held with ``rsp_data`` unchanged until
       ``rsp_ready``. No bit is unknown.
   * - memory command and write data
     - Both are held until taken, with no unknown bit. A write carries
       identifier 0 and two beats, and no second write-back is issued
       before the first one's ``wdone``. A fill identifier is never reused
       while outstanding. Every address lies in the table at the current
       base.
   * - rate
     - ``mem_rate`` changes only for a set-rate command, only with no fill
       outstanding and no write data pending, and not again before
       ``mem_rate_ack`` follows. No command or write data is offered during
       the change.
   * - ``ch_rst_n``
     - The port is quiet within eight cycles of the reset. The first
       command after release repeats a write-back that was lost, unless
       ``core_rst_n`` was asserted between the reset and that command.
   * - ``mem_clk``
     - No high or low phase is under 468.75 ps, counted from the first
       release of ``ch_rst_n``. A period that is neither 0.9375 ns nor
       1.25 ns belongs to a change of rate and must last at least 2.5 ns.
       Three cycles after a set-rate answer, the period is 0.9375 ns or
       1.25 ns as requested and both ``mem_rate`` and ``mem_rate_ack`` show
       the new rate.

Memory controller model
~~~~~~~~~~~~~~~~~~~~~~~

The model keeps a store of committed lines. It takes commands and write data
with random back-pressure, returns fills after a random latency in a random
order, mixes the beats of different fills, and returns a line only after
every earlier write to it has its data, so commands to one line complete in
order. It pulses ``wdone`` in command order after a random latency, and only
then commits the line. When ``ch_rst_n`` is asserted, every fill outstanding
and every write that was taken but not done is lost. The model also sees
``core_rst_n``, because a lost write-back has no line entry left to repeat
it once the core side has been reset too. For a rate change it finishes its
writes, drives ``mem_rate_ack`` a few cycles later, and holds
``mem_cmd_ready`` and ``mem_wdata_ready`` low for the retraining time. The
bench sets its behaviour through plain inputs.

Runs
~~~~

The sign-off command allows 40 s for all runs together, because its
gate-level and mutant checks repeat them many times. On the RTL the twelve
runs take about 5 s of wall-clock time.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Covers
   * - ``+test=hits``
     - Warm-up of 128 lines (two per set), of which the second pass must
       hit, then 3000 lookups at full rate and 3000 at reduced rate with no
       miss allowed. Prints ``FIGURE lookups_per_ch_cycle`` at reduced rate,
       where the core side outruns the pipeline, and
       ``FIGURE lookups_per_ns_full_rate``. Either under 0.95 fails.
   * - ``+test=misses``
     - Misses over 400 lines with fills back to back at full port rate, out
       of order and interleaved. Runs of two to eight requests to one line at
       reduced rate, and again with ``rsp_ready`` mostly low. Fills in order
       with response back-pressure. Hits and misses with slow command
       acceptance.
   * - ``+test=flips``
     - A flip behind lookups parked on one page. A flip and two fills to one
       set. Random flips and lookups on one page, one line and one set,
       including flips to the bias already held. Runs of flips to one line at
       reduced rate. A line evicted and filled again while its write-back
       waits for ``wdone``. Flips to lines that are not cached.
   * - ``+test=flood``
     - 80 misses to eight lines and 80 more to twelve against a slow
       controller, which fills every line entry and parked slot (more than 48
       lookups outstanding). Three lines of one set missing together.
   * - ``+test=rate``
     - Full to reduced to full under sustained lookups with misses, then
       again with flips, a set-rate to the rate in force and a slow
       controller. Set-rate commands back to back, each of which must answer
       with its own rate. Flip write-backs meeting set-rate commands in both
       orders. Prints ``FIGURE min_mem_clk_phase_ps`` and the shortest period
       in which the clock stopped.
   * - ``+test=core_reset``
     - ``core_rst_n`` with fills outstanding whose data returns after
       release, during a write-back, and from random traffic, with a request
       in the first cycle after each release.
   * - ``+test=ch_reset``
     - ``ch_rst_n`` after a write-back's data was taken and before its
       ``wdone``, so the controller loses it, also with write-backs of other
       lines queued behind it. ``ch_rst_n`` with fills outstanding and from
       random traffic. A request in the first cycle after each release.
   * - ``+test=reset_sweep``
     - ``core_rst_n``, ``ch_rst_n`` and both together, each at the minimum
       length of 32 ns, placed at every eighth of a cycle after a request
       transfer, a read data beat and a response transfer. Then each reset
       alone during a rate change, at up to 5 ns after ``mem_rate`` moves.
   * - ``+test=commands``
     - Set table base (addresses on ``mem_cmd_addr``), every unsupported
       opcode (no cache access), ignored command codes, and long stalls on
       ``rsp_ready`` that fill both crossing FIFOs. Table moves under
       traffic: with fills outstanding, two set-base commands back to back,
       with a flip in progress and behind a set-rate.
   * - ``+test=random +seed=1``
     - Sixteen rounds of random traffic, runs to one line, controller
       behaviour and back-pressure, some at reduced rate, each with a rate
       switch, a ``core_rst_n`` or a ``ch_rst_n`` drawn at random.
   * - ``+test=random +seed=2``
     - The same with another seed.
   * - ``+test=random +seed=3``
     - The same with another seed.

To run one test by hand, build the bench with the sign-off command's
Verilator options and run it from the repository root, for example::

    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      -DFUNCTIONAL -DUNIT_DELAY= --binary -j 2 --top-module btc_channel_tb \
      --x-initial unique --x-assign unique -Mdir build/tb_channel/obj \
      rtl/common/*.sv rtl/channel/*.sv macros/*.sv tb/cells/kit_cells.sv \
      $(cat tb/channel/files.f)
    build/tb_channel/obj/Vbtc_channel_tb +verilator+seed+1 +test=flips

Mutants
~~~~~~~

The sign-off mutant check catches all 30 mutants that it draws over all
modules and 18 of the 20 in control logic. The two survivors cannot change
an output.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no input shows it
   * - ``c_reserve`` of the lookup pipeline also loaded while the read
       stage stalls
     - The respond stage reads the flag only with ``p_valid``, which is
       set exactly one cycle after a read, and the flag then holds that
       read's value.
   * - ``r_follower`` kept after the word becomes a member of a new line
       entry
     - The flag acts only through a second conversion, which needs another
       allocation for the same line at respond. None can come while the
       line's entry exists, because every word to that line in between is
       a member of it.

Limits of the bench
~~~~~~~~~~~~~~~~~~~

The bench moves a table under traffic only as Moving a table in the Interface
specification allows, with the new table a copy of the old one and every flip
that has entered applied to the copy. While such a move is in flight it
accepts fills and write-backs on the old and the new base, and it takes a hit
or a fill bit as justified by a fetch of the line on any base used since the
last ``core_rst_n``. The run ``+test=base_invalidate`` moves to tables that
differ and expects what a user would (lookups and flips after the set-base
work on the new table, lookups ahead of it on the old one). It fails on the
frozen RTL, which keeps the old table's lines in its cache, so it is left out
of the frozen design's run list. It passes on the RTL of the set-base ECO,
whose run list (``designs/btc_channel_base_invalidate.json``) holds it in
place of ``+test=random +seed=3``, because the sign-off bench check runs at
most 12 runs. Seed 3 passed on the ECO's RTL when run by hand. A directed
probe of resets during the set-base drain and sweep, made while the ECO was
reviewed, showed a weakness of the bench's memory check: it stops accepting
the old base as soon as ``core_rst_n`` falls, while the pipeline sees the
reset only after its synchroniser, so a fill issued in those cycles on the
old base is flagged as outside the table. No run of the run lists meets it,
and the bench has not been changed. When a reset meets a rate
change, the bench takes the rate in force as unknown until the next set-rate
command is answered, because the specification does not say whether the
partition asks for the reduced rate again after the reset. Clock periods that
meet ``ch_rst_n``, or that start within 20 ns of its release, are left out of
the 2.5 ns rule, because the reset may return the switch to full rate at any
point of a change. The bias bit of a flip's answer is not checked, because the
specification gives it no meaning for flips.

Top bench
---------

The top bench (``tb/top/btc_top_tb.sv``) instantiates ``btc_top`` once as
``dut`` with its default parameters. Each memory port has its own memory
controller model (``tb/common/mem_ctrl_model.sv``) and a port monitor
(``tb/top/top_port_monitor.sv``). The reference model, the memory view and
the random source are in ``tb/top/top_bench_pkg.sv``. The bench files are
listed in compile order in ``tb/top/files.f``, and the RTL, the macro models
and ``tb/cells/kit_cells.sv`` go ahead of them.

Every run drives ``core_clk`` at the period given by ``+period_ns`` (1.0 ns
when it is absent), every ``memK_hi_clk`` at exactly 0.9375 ns, every
``memK_lo_clk`` at 1.25 ns, and ``reg_clk`` and ``scan_clk`` at 10 ns.
``scan_mode``, ``scan_en`` and ``scan_in`` are held at 0. The bench files set
a time precision of 1 fs, so a phase of ``memK_hi_clk`` is exactly 468.75 ps.
The four channels' clock sources run in step with each other but not with
``core_clk``. This keeps the number of simulated time points low, which
matters on the whole design.

A run prints a line for each phase, then a summary of the requests and
responses of each lane, the responses of each status, and the fills,
checked write-backs, rate changes and shortest ``memK_clk`` phase of each
channel. Its last line is ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends
the run with ``BENCH FAIL`` after 80 us of simulated time, which you can
change with ``+watchdog_ns``. ``+seed`` selects the bench's own random
sequence and is independent of the simulator's seed.

Traffic
~~~~~~~

Each lane has a driver that offers a request in a cycle with a set
probability and holds it until it is taken, and a response side that raises
``rsp_ready`` with its own probability or holds it low. Pages are drawn from
a working set of lines in each channel, with a chosen share of lines that are
new, of one hot page, of unsupported opcodes and of sequence mismatches. A
share of requests can also go to runs of fresh lines, up to four at a time
in each channel and 10 to 40 requests long, so that later requests to a line
meet its line entry at every point of its life. The channel of a request
either rotates per lane or is drawn uniformly. A host
lane numbers its tags in order. A device lane puts its own count of accepted
requests in ``tag[7:0]`` unless a mismatch is injected. When ``core_rst_n``
is asserted, every driver withdraws its request and offers a new one during
the reset, so that a request is waiting in the first cycle after release.

Flips are written to ``FLIP_CMD`` by the test or by a background stream, and
rate changes through ``RATE``. The register agent drives the port 1 ns after
a ``reg_clk`` edge. It raises ``reg_req`` a cycle after it sets the access,
except in the registers run, where both change in one cycle. A drive at the edge itself, from a task, can reach the
DUT's flops in the same time step under the simulator's timing scheduler.

Reference model
~~~~~~~~~~~~~~~

For every page that the bench uses, the reference keeps the bias that memory
held when the page was first used and every flip written to it since, in
register order, with the index of the last flip known to be done. A flip
enters this history just before its ``FLIP_CMD`` write, because the DUT may
finish the flip before ``reg_ack`` falls. A write answered with
``reg_error`` is taken back. When ``FLIP_STATUS`` shows no flip queued and
none sent, every flip written so far is done, and memory must then hold the
last bias of each flipped page.

A lookup may return any bias from the last done flip at its acceptance up to
the last flip written at its response. A lookup with no flip of its page in
flight therefore has exactly one answer, and a lookup accepted after its
page's flip is reported done must return the new bias. At ``core_rst_n`` the
bias that memory then holds is added to every history, and once no
write-back is in flight memory is taken as the truth again.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - host response
     - The tag matches exactly one outstanding request of the lane.
   * - device response
     - Responses come in acceptance order. The tag is ``{tag[15:8], count}``
       with the lane's count at acceptance.
   * - status and opcode
     - 1 for a nonzero opcode, else 2 when ``tag[7:0]`` differs from the
       count, else 0. The opcode is echoed.
   * - bias
     - Within the reference's window. 0 with status 1.
   * - miss
     - 0 with status 1. Must be 1 when no other lookup or flip of the line
       was accepted since the last ``core_rst_n``.
   * - throughput
     - ``lookups_per_ns`` and ``lookups_per_ns_reduced`` reach at least 98%
       of their goals.
   * - lane limits
     - A host lane never holds more than 32 requests and a device lane
       never more than 256. With its ``rsp_ready`` held low, a lane reaches
       exactly its limit, and every other lane answers at least 200 lookups
       in the next 400 cycles.
   * - lane ports
     - No request is taken and ``rsp_valid`` is 0 while ``core_rst_n`` is
       low. ``rsp_valid`` and ``rsp_data`` are held until ``rsp_ready``.
       ``req_ready`` and ``rsp_valid`` are never unknown after reset.
   * - write-back data
     - Each of the 512 bits is a bias that its page may hold. Bits of pages
       that were never flipped are unchanged.
   * - memory addresses
     - Fills and write-backs lie on the table base in force. An old base is
       accepted only until the first fill on the new base, or 500 ns after
       the ``CH_BASE`` write.
   * - ``memK_rate``
     - Changes only to a rate that ``RATE`` asked for. Once ``RATE`` reports
       the requested rates, every ``memK_rate`` equals them and stays until
       the next ``RATE`` write.
   * - ``memK_clk``
     - No high or low phase is under 468.75 ps. Outside a rate change and
       ``ch_rst_n`` every period is exactly that of the rate in
       ``memK_rate_ack``, and after a change the clock settles within 80 ns.
       The period in which the clock stops for a change lasts at least
       2.5 ns, as under the partition bench.
   * - ``ch_rst_n``
     - Every fill whose data had not all arrived and every write-back with
       no ``wdone``, issued since the last ``core_rst_n``, is issued again,
       write-backs first. A flip is not done while its ``wdone`` is held.
   * - register port
     - ``reg_ack`` rises only with ``reg_req`` high and falls only after
       ``reg_req`` falls. ``reg_rdata`` and ``reg_error`` change only in the
       cycle in which ``reg_ack`` rises, or during ``reg_rst_n``, so they
       keep the last answer while ``reg_ack`` is low. ``reg_ack`` is 0 while
       ``reg_rst_n`` is low.
   * - registers
     - Reset values, read and write behaviour and ``reg_error`` as in the
       register map. During ``core_rst_n`` every register but ``ID`` and
       ``SCRATCH`` answers ``reg_error`` within 100 ns. The fields of
       ``FLIP_STATUS`` add up to the flips written.
   * - counters
     - Lane counters, ``SEQ_ERRORS`` and ``ERROR`` equal the bench's counts
       since the last ``core_rst_n``. In a phase with no reset since the
       last quiet ``core_rst_n``, so do the channel counters, with fills and
       write-backs counted at the memory port.

The memory controller model adds its own port checks, which are described
under the partition bench. Its errors count towards the run's result.

Runs
~~~~

The run list is the following. The times are for a build with the sign-off
command's options.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Covers
     - Simulated
     - Wall time
   * - ``+test=workload``
     - warm-up of 128 lines per channel, then 2000-cycle windows at full rate
       with rotating and with uniformly random channels, and at reduced
       rate, then every counter
     - 11.8 us
     - 1.0 s
   * - ``+test=rate``
     - each channel to reduced rate and back under sustained lookups with
       misses and flips, a request taken back while the port drains slow
       fills, twelve quick switches of random channels, and every
       channel at once
     - 15.5 us
     - 1.4 s
   * - ``+test=backpressure``
     - each response lane stalled until it holds 32 or 256 requests while the
       other lanes go on, a miss flood on each channel against slow
       fills, 16 rounds of runs to fresh lines on one channel at a time and
       16 rounds of lines thrashing a few sets, each round drained, then
       random ``rsp_ready`` on every lane with the sequence numbers wrapping
     - 25.6 us
     - 2.7 s
   * - ``+test=errors``
     - sequence mismatches and unsupported opcodes on every lane, both on one
       request, ``ERROR`` cleared bit by bit, writes to ``SEQ_ERRORS``,
       ``ERROR`` cleared while mismatches arrive, and host tags reused while
       outstanding
     - 20.5 us
     - 1.3 s
   * - ``+test=flips``
     - eight flips of one page under lookups from every lane, two flips back to
       back, a flip to the bias in force, flips behind a slow ``wdone``,
       flips to lines that are not cached, the flip queue full with
       a ``RATE`` write behind it, four flips of cached lines back to back
       behind a slow ``wdone``, and a flip write-back behind a fill that
       the controller holds
     - 20.0 us
     - 1.1 s
   * - ``+test=registers``
     - reset values, every register read and written, ``reg_error`` for
       read-only and unused addresses, new table bases under traffic,
       and a 600 ns ``core_rst_n`` with register accesses and requests
       offered, every access raising ``reg_req`` in the cycle that sets its
       address and data, the table bases written and read back to back,
       a table move of each channel under traffic with fills outstanding
       and a flip in progress, and two ``CH_BASE`` writes back to back
     - 34 us
     - 2.2 s
   * - ``+test=reset_core``
     - ``core_rst_n`` in traffic with flips in flight, at each of 28 cycles of
       a lookup's round trip, at 24 points of a register access that
       writes ``CH_BASE0`` or reads a counter, and while channel 2 drains
       slow fills for a change of rate
     - 20.7 us
     - 1.4 s
   * - ``+test=reset_channel``
     - ``ch_rst_n`` of each channel in traffic, at each of 12 cycles after a
       fill command and after a write-back command, with ``wdone`` held,
       and at 8 points of a rate change
     - 13.7 us
     - 0.8 s
   * - ``+test=reset_reg``
     - ``reg_rst_n`` in traffic, and at each 5 ns of a ``FLIP_CMD`` write and
       of a ``SCRATCH`` write, with an access in the first cycle after
       each
     - 12.3 us
     - 1.1 s
   * - ``+test=reset_all``
     - ``core_rst_n``, ``ch_rst_n``, ``reg_rst_n``, ``core_rst_n`` with
       ``ch_rst_n``, and every reset together, each at its minimum
       length from random traffic, the last three while a write-back awaits
       its ``wdone``
     - 23.1 us
     - 1.4 s
   * - ``+test=random +seed=1``
     - sixteen rounds of random traffic, flips, rate requests and lane stalls
     - 13.4 us
     - 0.8 s
   * - ``+test=random +seed=2``
     - the same with another seed
     - 12.5 us
     - 0.7 s

Together the runs take about 207 us of simulated time and 12 to 15 s to run,
depending on the load of the machine. Every run drives each clock at its
period and checks every ``memK_clk`` phase.

Results
~~~~~~~

The workload run measures accepted lookups over 2000 ``core_clk`` cycles
after warm-up, with each channel's pages inside its 128 cached lines and no
flip or command in the window.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - ``lookups_per_ns``
     - 4.0
     - 4.000
   * - ``lookups_per_ns_reduced``
     - 3.2
     - 3.245
   * - ``lookups_per_ns_random``
     - none
     - 3.52 to 3.70
   * - ``miss_rate_pct`` (each window)
     - none
     - 0.00
   * - ``memclk_min_phase_ps`` (rate run)
     - 468.75 at least
     - 468.75

The random-channel figure has moved between the values shown as the RTL
changed, and it has no goal of its own.

Mutants
~~~~~~~

The sign-off mutant check catches 26 of the 30 mutants that it draws over
all modules and 16 of the 20 in control logic, and it proves one more
control mutant equivalent. The register checks above, the clock stop rule,
the registers run and the fresh-line rounds of the backpressure run were
written for mutants that earlier runs missed.

Each remaining survivor was checked against the Interface specification.
``make mutant-proofs`` runs the formal proofs in ``formal/``, each of which
compares the RTL with a copy that a script mutates at run time. The proofs
start every register at 0, take an x (a read of a disabled SRAM) as 0, and
hold the reset for the first three cycles. One survivor
is proved to change no output, one is proved only under a rule of the lookup
pipeline whose own proof is still undecided, one needs more traffic than the
run list can afford, and the others are argued but not proved.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - check bit over ``valid`` and ``tag[6:4]`` of the way that a line
       entry invalidates, with tag bit 5 stuck at 1 (channel 3)
     - Argued, no proof. The bit is written only together with a valid bit
       of 0. The tag compare and the victim choice use a way's check bits
       only when its valid bit is 1, and the way stays invalid until the
       entry's fill writes it again with fresh check bits, or until
       ``core_rst_n`` clears the tag store.
   * - ``rate_target`` of the transfer engine loaded in every state
       (channel 2)
     - Proved by make mutant-proofs (rate_target) on the transfer engine,
       given that ``rate_value`` changes only after a cycle in which
       ``rate_request`` is low. The proof of that rule on the lookup
       pipeline, make mutant-proofs (rate_value_held), is undecided within
       its time limit, as is a second attempt by k-induction with a
       strengthened invariant (Known misses), so the mutant stays a
       survivor.
   * - bit 20 of the channel 0 lookup counter stuck at 0
     - Stays. A read of the counter shows the bit, but only after
       2\ :sup:`20` lookups on one channel. A channel answers at most one
       lookup in each ``ch_clk`` cycle, so this takes at least 0.98 ms of
       simulated time. At 6 to 10 us of simulated time per second, that is
       100 to 160 s of run time against the 40 s that the sign-off command
       allows for all runs.
   * - reset state of the register file that skips the wait for a low
       request
     - Argued, no proof. The register port sees ``core_rst_n`` through its
       two-stage ``reg_clk`` synchroniser and drops its request at the
       third ``reg_clk`` edge, within 30 ns. The register file's own
       two-stage synchroniser passes the low request within 2 ns more. The
       register file leaves reset at the third ``core_clk`` edge after the
       release, which is at least 34 ns after the reset started. Only a
       ``core_rst_n`` shorter than the 32 ns minimum, or a stopped
       ``reg_clk``, would show the mutant.
   * - a flip's line entry freed at the release of any flip entry
       (channel 3)
     - Proved by make mutant-proofs (flip_release_any). The mutated line
       table gives the same next state and outputs as the original in every
       state that the lookup pipeline reaches, because at most one entry is
       in the flip state and every release names it.
   * - a flip's line entry freed one cycle after it is taken (channel 3)
     - Argued, no proof. Issue stops from the flip's issue until its word is
       written back into the line store, which is also when the entry is
       released, so no allocation and no invalidate is made in between.
       The entry's own state does differ, so the one-step proof
       (``formal/prove.py flip_release_early``) fails by design, and no
       proof of the outputs of two copies has finished.
   * - every command answer at respond held for its turn (channel 0)
     - Stays, because it changes only a latency. ``formal/prove.py
       held_answer`` finds the state: a command answer that reaches respond
       at the head of the command order (a set-base answer, or a flip to the
       bias in force) is held and sent again from the command slots, a few
       ``ch_clk`` cycles later, with the same bits and in the same order.
       The specification sets no bound on that latency, so no test can fail
       on it.
   * - flip number of the command source reset to 32
     - Argued, no proof. The number travels only in the handle of flip
       words. The partition echoes a handle without reading it, and the
       response router drops the handle of every command answer.

The coverage check reaches 99.3% of the RTL's lines and 98.9% of its
branches. Three phases were added to reach branches that the runs had met
only by chance: register accesses back to back in the registers run,
flips behind a held fill and a slow ``wdone`` in the flips run, and
``core_rst_n`` while a channel drains for a change of rate in the
reset_core run. The lines that no run reaches are these.

.. list-table::
   :header-rows: 1

   * - Line
     - Why no run reaches it
   * - ``default`` arms of the state machines of ``flip_unit``,
       ``line_table`` and ``transfer_engine``
     - They decode state codes that no input can reach.
   * - ``default`` command kind of ``lookup_pipeline``
     - It takes command codes 3 to 15. The top's command source sends only
       codes 0 to 2, and the partition bench covers the ignored codes.
   * - high half of ``btc_event_counter``
     - It needs 65,536 events on one counter, which is 65.5 us of traffic
       at one event per cycle and would add about a third to the run
       time of the whole list.
   * - wait of ``btc_register_file`` for the request to fall
     - The request is always low when the register file leaves reset, as
       shown for the reset state above.

Reading of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where the Interface specification leaves a choice, the bench takes the
following reading.

* A response with status 2 carries the looked-up bias, as Order of
  responses states. The Response word section says that the bias is 0 when
  the status is not 0, and the bench follows that only for status 1.
* A device request with both an unsupported opcode and a sequence mismatch
  answers status 1 and still counts as a mismatch in ``SEQ_ERRORS`` and
  ``ERROR``.
* The channel lookup counter counts every lane request that the channel
  answers, whatever its status. Hits and misses count only status 0.
* The bench moves a table under traffic only with the new table a copy of
  the old one, with every flip written so far applied, as Moving a table
  requires. Until the lanes have drained after such a move it accepts fills
  and write-backs on every base written since, because a fill issued before
  the set-base may reach the port after one issued behind it.
* A host answer whose tag stands for several outstanding requests is paired
  with the first of them whose status, opcode and bias window it fits, and
  which could have hit if the answer is a hit (a request that was the only
  one to touch its line cannot). Tags are reused only on one channel at a
  time, so that the channel counters stay exact. Without the hit condition
  the run ``errors`` failed on the routed netlist at sign-off (seeds 1 and 2
  and the all-ones start, ``make signoff`` at ``85b12a6``), where a hit came
  back ahead of a first-touch miss with the same tag and was paired with the
  miss. The design's answer was one that the specification allows.
* A write of ``ERROR`` under traffic is checked only through the bits that
  events after the write must set again, because an event in the cycle of
  the write cannot be placed from the ports.
* A flip is taken as done only when ``FLIP_STATUS`` shows every written
  flip done, because the done count does not say which channel finished.
* The bench asserts ``ch_rst_n`` during a rate change only after
  ``memK_rate`` has moved, and writes ``RATE`` again afterwards, because the
  rate that ``RATE`` reports after a channel reset is not specified.
* The requester may set ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
  raise ``reg_req`` in one ``reg_clk`` cycle, because every input of the
  port is sampled on the clock edge.
* ``reg_rdata`` and ``reg_error`` are taken to change only as ``reg_ack``
  rises. The specification makes them valid only while ``reg_ack`` is high,
  and the bench asks for the stronger rule because a value that moves
  without an answer can reach a requester that samples early.
* A change of rate stops ``memK_clk`` for a few cycles of the slower source.
  The bench reads this as a stopped period of at least two ``memK_lo_clk``
  periods (2.5 ns).
* ``RATE`` shows only the last report of each channel. A request that is
  taken back before it is reported leaves set-rate commands that ``RATE``
  cannot show, so the bench then allows either rate on that channel for 1 us
  after ``RATE`` matches the request again.

Limits of the bench
~~~~~~~~~~~~~~~~~~~

A reset that takes ``core_rst_n`` and ``ch_rst_n`` together is placed while a
write-back awaits its ``wdone``. Such a write-back is not expected again,
because the specification does not ask for it once ``core_rst_n`` has cleared
the line entries. Errors that the controller models
report before the first reset release are printed but not counted, because
the clock switch may glitch before its reset has acted. A lookup that races a
``FLIP_CMD`` write answered with ``reg_error`` may return the refused bias
unnoticed. The miss bit is checked only where a hit is impossible, since the
bench does not model replacement. Scan is held off in every run. The run
``+test=base_invalidate`` moves every table to one that differs and then
expects lookups and flips to use the new table. It fails on the frozen RTL,
as under the partition bench, and passes on the set-base ECO's RTL, whose run
list holds it in place of ``+test=random +seed=2``. Seed 2 passed on that RTL
when run by hand.

Running a test
~~~~~~~~~~~~~~

Build the bench with the sign-off command's Verilator options and run a test
from the repository root, for example::

    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      -DFUNCTIONAL -DUNIT_DELAY= --binary -j 3 --top-module btc_top_tb \
      --x-initial unique --x-assign unique -Mdir build/tb_top/obj \
      rtl/common/*.sv rtl/channel/*.sv rtl/top/*.sv macros/*.sv \
      tb/cells/kit_cells.sv $(cat tb/top/files.f)
    build/tb_top/obj/Vbtc_top_tb +verilator+seed+1 +test=flips +period_ns=1.0

The C++ build takes about six minutes with three jobs. While you work on the
bench, add ``-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"`` to bring
it under a minute, at about a third of the speed.

Known misses
------------

Both testbenches are locked from release 1.0 on, so that later layouts are
judged by the same runs. A weakness found from then on is listed here, and
the benches are not changed. These items are not met or not shown.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure or reason
   * - top mutant survivors
     - The sign-off mutant check passes (26 of 30 and 16 of 20), but
       ``make mutant-proofs`` fails. Of the eight survivors, one is proved
       to change no output, one is proved only under the rule
       ``rate_value_held``, and the others stay as the table under Mutants
       says.
   * - proof of ``rate_value_held``
     - Undecided. Two methods were tried, each under a stated time limit. ``make
       mutant-proofs`` runs property-directed reachability on a gate-level
       abstraction of the lookup pipeline for 280 s, then BMC. ``python3
       formal/prove.py rate_value_held_invariant`` tries to prove the rule together
       with a strengthened invariant (``formal/harness/rate_value_held_invariant.sv``:
       the command ring holds at most one set-rate word and only while
       ``rate_issued`` is set, each pipeline stage's kind agrees with its word
       and with the ring, the flip unit's state is legal, and the parked
       table's slots, lists and counts agree) by k-induction at depth 1
       within 900 s. Its base case holds, the inductive step was not decided
       within the limit (878 s), and BMC in the time left found no
       counterexample. Two broken copies show that the method fails on a
       wrong invariant: one that allows a set-rate word in the ring only
       while ``rate_issued`` is clear gave a counterexample by BMC after
       199 s, and one that asks for ``rate_issued`` always set gave one in
       frame 1 within 30 s. The step is slow because the parked table's list and member
       facts follow ``head`` and ``slot_next`` through 48-way selects. Each
       fact checked alone, with every fact assumed one cycle earlier, was
       proved for the ring, flip unit, stages, slot holders, counts, line 0's
       list and slots 0 to 2 (up to 421 s each), and the other 7 lists and
       45 slots were not checked. Those single-fact checks are no proof of
       the rule.
   * - the partition bench's old base at ``core_rst_n``
     - The memory check stops accepting the old base as soon as
       ``core_rst_n`` falls during a set-base drain, while the pipeline sees
       the reset only after its synchroniser. A fill issued in those cycles
       on the old base would be flagged as outside the table. No run of the
       run lists meets it (Limits of the bench, partition bench).
   * - the set-base run in the ECO's run lists
     - ``+test=base_invalidate`` takes the place of one random seed in each
       ECO run list, because the bench check runs at most 12 runs. The
       dropped seeds passed on the ECO's RTL when run by hand.
   * - cells of each unit
     - They come from a second synthesis with the units kept as modules
       (``make unit-cells``), which counts 10% (partition) and 4% (top) more
       cells than the flat netlists. The shares are estimates.
