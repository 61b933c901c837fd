Interface
=========

Orihuela-BTC looks up the bias bit (host or device) of a 4 KB page for every
request that it is given, and changes bias bits on command. This page gives
everything that can be seen at the ports of the top, ``btc_top``, and of the
channel partition, ``btc_channel``: the ports, the words that cross them, the
register map, the order of results, and what each reset does. A testbench can
be written from it alone.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Notes
   * - ``core_clk``
     - 1.000 ns
     - request and response lanes, core side of every partition
   * - ``memK_hi_clk``
     - 0.9375 ns
     - full rate of channel K, from the memory PLL
   * - ``memK_lo_clk``
     - 1.250 ns
     - reduced rate of channel K
   * - ``memK_clk`` (output)
     - as selected
     - the channel clock ``ch_clk`` forwarded to controller K
   * - ``reg_clk``
     - 10 ns
     - register port
   * - ``scan_clk``
     - 10 ns
     - every register in scan shift

``core_clk``, the memory clocks and ``reg_clk`` are asynchronous to each
other. Every memory port signal of channel K is sampled and driven on the
rising edge of ``memK_clk``. After a change of rate, ``memK_clk`` stops for a
few cycles. Neither its high nor its low phase is ever shorter than half of
the ``memK_hi_clk`` period (468.75 ps).

Top ports
---------

``N`` is 0 or 1, ``K`` is 0 to 3. Inputs are sampled and outputs change on the
rising edge of the clock given.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``hostN_req_valid``, ``devN_req_valid``
     - in
     - 1
     - ``core_clk``
     - request lane valid
   * - ``hostN_req_ready``, ``devN_req_ready``
     - out
     - 1
     - ``core_clk``
     - request lane ready
   * - ``hostN_req_data``, ``devN_req_data``
     - in
     - 44
     - ``core_clk``
     - request word
   * - ``hostN_rsp_valid``, ``devN_rsp_valid``
     - out
     - 1
     - ``core_clk``
     - response lane valid
   * - ``hostN_rsp_ready``, ``devN_rsp_ready``
     - in
     - 1
     - ``core_clk``
     - response lane ready
   * - ``hostN_rsp_data``, ``devN_rsp_data``
     - out
     - 24
     - ``core_clk``
     - response word
   * - ``memK_cmd_valid``, ``memK_cmd_ready``
     - out, in
     - 1
     - ``memK_clk``
     - command handshake
   * - ``memK_cmd_write``
     - out
     - 1
     - ``memK_clk``
     - 1 for a write-back, 0 for a fill
   * - ``memK_cmd_id``
     - out
     - 3
     - ``memK_clk``
     - fill identifier (the line entry); 0 on writes
   * - ``memK_cmd_addr``
     - out
     - 28
     - ``memK_clk``
     - address of a 64-byte line in channel K's memory
   * - ``memK_wdata_valid``, ``memK_wdata_ready``
     - out, in
     - 1
     - ``memK_clk``
     - write data handshake
   * - ``memK_wdata``
     - out
     - 256
     - ``memK_clk``
     - write data beat
   * - ``memK_rdata_valid``
     - in
     - 1
     - ``memK_clk``
     - read data beat valid (no ready)
   * - ``memK_rdata_id``
     - in
     - 3
     - ``memK_clk``
     - fill identifier of the beat
   * - ``memK_rdata``
     - in
     - 256
     - ``memK_clk``
     - read data beat
   * - ``memK_wdone``
     - in
     - 1
     - ``memK_clk``
     - one-cycle pulse for each write whose data is in DRAM, in command order
   * - ``memK_rate``
     - out
     - 1
     - ``memK_clk``
     - rate request: 0 full (``memK_hi_clk``), 1 reduced (``memK_lo_clk``)
   * - ``memK_rate_ack``
     - in
     - 1
     - ``memK_clk``
     - rate for which the controller has stopped its DRAM traffic
   * - ``memK_hi_clk``, ``memK_lo_clk``
     - in
     - 1
     - clock
     - rate sources of channel K
   * - ``memK_clk``
     - out
     - 1
     - clock
     - forwarded channel clock
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - register request (four-phase)
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - register acknowledge
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``reg_error``
     - out
     - 1
     - ``reg_clk``
     - error, valid while ``reg_ack`` is high
   * - ``core_clk``, ``reg_clk``, ``scan_clk``
     - in
     - 1
     - clock
     -
   * - ``core_rst_n``, ``reg_rst_n``
     - in
     - 1
     - async
     - resets, active low
   * - ``ch_rst_n``
     - in
     - 4
     - async
     - channel resets, active low, shared with the controllers
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - static, ``scan_clk``
     - test mode and shift enable; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - ``scan_clk``
     - scan chains

Partition ports
---------------

``btc_channel`` has the same memory port as the top, with the prefix ``mem_``
in place of ``memK_`` (``mem_cmd_valid`` and so on, ``mem_hi_clk``,
``mem_lo_clk`` and the forwarded clock ``mem_clk``). Its other ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     - clock
     - core side of the crossing FIFOs
   * - ``core_rst_n``, ``ch_rst_n``
     - in
     - 1
     - async
     - resets, active low
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1
     - ``core_clk``
     - request handshake, into the input crossing FIFO
   * - ``req_data``
     - in
     - 46
     - ``core_clk``
     - channel request word
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1
     - ``core_clk``
     - response handshake, from the output crossing FIFO
   * - ``rsp_data``
     - out
     - 46
     - ``core_clk``
     - channel response word
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - ``scan_clk``
     - the partition's two scan chains

Valid and ready
---------------

Every lane and the memory command and write data channels use valid and
ready. A transfer takes place on a rising clock edge where both are high.
Once valid is high it stays high, with the word unchanged, until the
transfer. Ready may rise and fall at any time. The read data channel has no
ready: the partition takes every beat.

Request word
------------

``hostN_req_data`` and ``devN_req_data`` carry one request.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - [23:0]
     - ``page``
     - 4 KB page number
   * - [39:24]
     - ``tag``
     - requester's tag
   * - [43:40]
     - ``opcode``
     - 0 is a lookup; every other value is unsupported

A page number is split as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``page[10:9]``
     - channel
   * - ``page[8:0]``
     - bit within the 512-bit line (``page[8:7]`` selects the 128-bit word)
   * - ``page[16:11]``
     - set of the channel's cache
   * - ``page[23:17]``
     - cache tag

Response word
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - [15:0]
     - ``tag``
     - host lane: the request's tag. Device lane: ``{tag[15:8], sequence[7:0]}``
   * - [16]
     - ``bias``
     - 0 host, 1 device; 0 when the status is 1
   * - [18:17]
     - ``status``
     - 0 done, 1 unsupported opcode, 2 device sequence mismatch
   * - [22:19]
     - ``opcode``
     - the request's opcode
   * - [23]
     - ``miss``
     - 1 when the lookup waited for a line (a fill, or a flip ahead of it)

Order of responses
------------------

A host lane returns its responses in any order, and each carries its tag.
A device lane returns its responses in request order. Each device lane keeps a
sequence count, which starts at 0 after ``core_rst_n`` and counts accepted
requests modulo 256. The response carries the count as the tag's low byte.
When a request's ``tag[7:0]`` differs from the count, the request is still
looked up, its response has status 2 (the bias is still returned) and the
mismatch counter and sticky error bit of that lane are set. An unsupported
opcode (status 1) wins over a mismatch. A device lane holds at most 256
requests between acceptance and response, and a host lane at most 32; each
stops accepting at that number. So a lane whose response ready is low stops
only its own requests, and every other lane goes on.

The bias that a lookup returns is the one in force at its place in its
channel's request order: it sees every flip to its page that entered the
channel before it, and no flip that entered after it. Two lookups of one page,
on one lane or on two, return the same bias unless a flip to that page entered
the channel between them. The order in which requests from different lanes,
and flip commands from the register port, enter a channel is chosen by the
top and is free. Requests of one lane enter a channel in their lane order.

Memory port
-----------

Channel K owns 8192 lines of the bias table, each 512 bits (64 bytes) and
holding the bits of 512 pages. Line ``L`` (``{page[23:11]}`` of its pages,
13 bits) lies at line address ``{base[27:13], L[12:0]}``, where ``base`` is
the channel's table base register.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Command
     - Data
   * - fill (read)
     - ``cmd_write`` 0, ``cmd_id`` the fill identifier, ``cmd_addr`` the line
     - two beats on ``rdata``, each with the identifier; beat 0 holds line
       bits [255:0], beat 1 bits [511:256]
   * - write-back
     - ``cmd_write`` 1, ``cmd_id`` 0, ``cmd_addr`` the line
     - two beats on ``wdata``, beat 0 first; ``wdone`` once the line is in DRAM

Fill identifiers run from 0 to 7. A fill's two beats come in order, but fills
may complete in any order, and beats of different fills may interleave. The
controller must complete commands to one line in the order given, and must
pulse ``wdone`` for writes in the order that it took them. Bit ``i`` of a
line is the bias of page ``{line, i}``.

At most eight fills are outstanding, one per identifier, and at most one
write-back. A flip is reported done only after its write-back's ``wdone``.

Rate change
-----------

The partition changes rate only with the controller's agreement:

1. The partition stops issuing commands and waits until every outstanding
   fill has returned its data and every write-back's data has been taken.
2. It drives ``rate`` to the new value.
3. The controller stops its own DRAM traffic and then drives ``rate_ack``
   to the same value. It must not change ``rate_ack`` otherwise.
4. The partition switches ``ch_clk``. The clock stops for a few cycles of the
   slower source and restarts at the new rate with no short phase. The clock
   period that contains the stop lasts at least two ``memK_lo_clk`` periods
   (2.5 ns). This bound holds for a rate change. When ``ch_rst_n`` returns
   the switch to full rate, only the phase rule holds.
5. The partition issues commands again. The controller holds ``cmd_ready``
   and ``wdata_ready`` low until its retraining is complete.

Lookups are accepted throughout and hits are answered; misses wait for the
end of the change. A set-base or a second set-rate that reaches the channel
during the change waits for its end, and so do the requests behind it. After
``ch_rst_n`` both ``rate`` and the clock are at full rate, and the controller,
which shares the reset, is at full rate too.

Channel request and response words
----------------------------------

The top sends one 46-bit word for each lookup or command to a partition.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - [21:0]
     - ``page``
     - ``{page[23:11], page[8:0]}`` of the request
   * - [23:22]
     - ``source``
     - 0 ``host0``, 1 ``host1``, 2 ``dev0``, 3 ``dev1``
   * - [27:24]
     - ``opcode``
     - the lane's opcode, or the command code
   * - [43:28]
     - ``handle``
     - host: the tag. Device: ``{tag[15:8], slot[7:0]}``. Flip: ``{8'b0, flip number}``
   * - [44]
     - ``flag``
     - device sequence mismatch; for a flip, the new bias
   * - [45]
     - ``command``
     - 1 for a command from the top's command source

Command codes (``command`` 1): 0 flip (``page`` names the page, ``flag`` the
new bias), 1 set rate (``page[0]`` is the rate), 2 set table base
(``page[14:0]`` is ``base[27:13]``). Other codes are ignored and answered.
A set table base is taken only when every earlier command has been answered,
and words behind it wait at the head of the input crossing FIFO meanwhile. At
most four commands are open in a partition. A fifth waits in the same way.

The partition answers every word, lookups in any order and commands in order
with each other, with one 46-bit word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - [21:0]
     - ``page``
     - echoed
   * - [23:22]
     - ``source``
     - echoed
   * - [27:24]
     - ``opcode``
     - echoed
   * - [43:28]
     - ``handle``
     - echoed
   * - [44]
     - ``flag``
     - echoed
   * - [45]
     - ``command``
     - echoed; the remaining result bits below replace ``page[21:17]``
       on the way out

The result bits overlay the top of the echoed page, which the top keeps no
use for: ``[17]`` bias, ``[18]`` miss, ``[19]`` a fill was issued for this
request, ``[20]`` a write-back was made (flips), ``[21]`` the channel's rate
in force when the word was written. For a flip, [17] is the new bias. An
unsupported lane opcode is answered with bias 0 and no cache access.

Register map
------------

The register port is a four-phase handshake. The requester sets ``reg_write``,
``reg_addr`` and ``reg_wdata`` and then raises ``reg_req``. The block raises
``reg_ack`` when the access is done, with ``reg_rdata`` and ``reg_error``
valid while it is high. The requester then lowers ``reg_req``, and the block
lowers ``reg_ack``. A new request may start once ``reg_ack`` is low. The
requester may set ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raise
``reg_req`` in the same ``reg_clk`` cycle. ``reg_rdata`` and ``reg_error``
change only as ``reg_ack`` rises, and otherwise keep the values of the last
access (0 after ``reg_rst_n``). An
access to an address not in the table, or a write to a read-only register,
answers with ``reg_error`` 1 and changes nothing. Reads of unused bits
return 0. ``reg_rdata`` is 0 for a write and for an access answered with
``reg_error``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x42544330
     - block identifier
   * - 0x004
     - ``SCRATCH``
     - RW
     - 0
     - [31:0] free for software
   * - 0x010 + 4K
     - ``CH_BASE``\ K
     - RW
     - 0
     - [14:0] ``base[27:13]`` of channel K. A write sends a set-base command
       (see Moving a table). A read returns the last value written
   * - 0x020
     - ``RATE``
     - RW
     - 0
     - [3:0] requested rate of each channel (a write sends a set-rate command
       to each channel whose bit changes); [7:4] RO, rate in force as last
       reported by each channel. After ``core_rst_n`` a channel keeps its
       rate while [3:0] and [7:4] read 0, and [7:4] shows the rate again once
       the channel answers a word. To return such a channel to full rate,
       write its bit 1 and then 0.
   * - 0x030
     - ``FLIP_CMD``
     - WO
     -
     - [23:0] page, [24] new bias. A write queues one flip; with the 16-entry
       flip queue full it answers ``reg_error`` and queues nothing. Reads
       return 0
   * - 0x034
     - ``FLIP_STATUS``
     - RO
     - 0
     - [4:0] flips queued, [15:8] flips sent but not done, [31:16] flips done
       (counts modulo 65536)
   * - 0x040
     - ``ERROR``
     - RW1C
     - 0
     - [0] ``dev0`` sequence mismatch, [1] ``dev1`` sequence mismatch,
       [5:2] unsupported opcode seen on ``host0``, ``host1``, ``dev0``,
       ``dev1``
   * - 0x044
     - ``SEQ_ERRORS``
     - RO
     - 0
     - [15:0] ``dev0`` mismatches, [31:16] ``dev1`` mismatches
   * - 0x100 + 0x20K + 4i
     - channel K counters
     - RO
     - 0
     - i = 0 lookups, 1 hits, 2 misses, 3 fills, 4 flips done, 5 write-backs
   * - 0x200 + 4j
     - lane requests
     - RO
     - 0
     - j = 0 ``host0``, 1 ``host1``, 2 ``dev0``, 3 ``dev1``: requests accepted
   * - 0x220 + 4j
     - lane responses
     - RO
     - 0
     - responses sent on lane j

Counters are 32 bits and wrap. The channel counters count the partition's
answers: a lookup answered with status 0 is a hit when ``miss`` is 0 and a
miss otherwise. ``lookups`` counts every lane word that the channel answers,
whatever its status; hits and misses count the answers with status 0 only. ``ID`` and ``SCRATCH`` lie in the ``reg_clk`` domain. Every
other register lies in the ``core_clk`` domain, and while ``core_rst_n`` holds
that domain in reset an access to one answers at once with ``reg_error`` and
changes nothing. An access that starts within three ``reg_clk`` cycles after
``core_rst_n`` rises can still be answered this way.

A flip changes a page's bias. A write of ``FLIP_CMD`` is done when the flip is
queued. The flip enters its channel when the command source sends it, and
``FLIP_STATUS`` counts it done once the line holding the new bit is in DRAM
(the controller's ``wdone``). A flip to the bias that a page already has is
done without a write-back. Flips from the register port enter their channels
in the order written.

Writes of ``FLIP_CMD``, ``CH_BASE``\ K and ``RATE`` send their commands in the
order written, with two exceptions. A second write of ``CH_BASE``\ K, or a
second write of ``RATE`` that changes the bit of a channel again, replaces the
command of the first write if that command has not yet been sent. One command
is then sent, with the last value, at the place of the last write. A set-base
and a set-rate of one channel that are written with no flip between them may be
sent in either order, which gives the same results. ``CH_BASE`` and ``RATE``
writes are never refused, also while the flip queue is full.

A write of ``ERROR`` clears the bits written with 1, but a bit whose event is
seen in the same ``core_clk`` cycle stays set. A read of a counter returns its
value in one ``core_clk`` cycle of the access.

Moving a table
--------------

A channel uses its table base for the address of every fill and write-back.
The normal use is to write ``CH_BASE``\ K once after ``core_rst_n``, before the
first request to channel K, because the base resets to 0. This section
describes a later write, which moves the table of a running channel.

The set-base command enters the channel after every flip written before the
``CH_BASE`` write and before every flip written after it. Its place among the
lookups is chosen by the top and is free, as for a flip. The channel takes the
command only once every earlier command has finished (a flip at its ``wdone``,
a set-rate at the end of its rate change), and requests behind the command wait
until then. Every flip that entered before the command has therefore been
written back into the old table.

The set-base ECO (``make eco-base-invalidate``) makes the command empty the
cache. The channel holds every request behind the command until each lookup
and flip ahead of it has been answered and every fill that they issued has
returned. It then takes the new base, clears the tag store, which takes 64
``ch_clk`` cycles, answers the command and issues the waiting requests. The
input crossing FIFO keeps accepting words meanwhile.

.. list-table::
   :header-rows: 1

   * - Request
     - Table that it reads, with the ECO
   * - lookup that entered before the command, line cached or not
     - old table
   * - lookup parked on a fill issued before the command
     - old table
   * - lookup that entered after the command
     - new table, through a fill
   * - flip that entered after the command
     - a fill of the new table. The flip decides whether a write-back is
       needed from that copy, and writes the whole line to the new table.

With the ECO you can move a table by writing ``CH_BASE``\ K alone. A lookup
returns the bias of the table in force at its place in the channel's request
order, and the old table is read no more once the command has been answered.
The top does not report set-base answers, so a flip to channel K written
after the ``CH_BASE`` write and counted done is the sign that you can free
the old table.

The frozen layout, without the ECO, does not invalidate the cache. A lookup
takes its bit from the cached copy of its line, or else from the fill that its
line entry issues, and that fill reads the table whose base is in force when
the fill is issued.

.. list-table::
   :header-rows: 1

   * - Request
     - Table that it reads, frozen layout
   * - lookup that entered before the command, line cached
     - old table
   * - lookup that entered before the command, line not held
     - old or new table, as its fill is issued before or after the command
   * - lookup that entered after the command, line cached before it
     - old table, until the line is evicted
   * - lookup parked on a fill issued before the command
     - old table
   * - lookup that entered after the command, line not held
     - new table
   * - flip that entered after the command
     - the held copy of its line, or a fill of the new table

On the frozen layout a lookup therefore returns the bias in force at its place
in the request order only where both tables hold the same bits. There you must
move a table as follows:

#. Copy the old table to the new address, with every flip that you have
   written to channel K applied, including flips not yet counted done.
#. Write ``CH_BASE``\ K, with no flip to channel K written since the copy.
#. Keep the old table in place and unchanged until the next ``core_rst_n``.
   A fill issued before the command can still read it later, and the
   partition gives no sign of when the last one has returned.

Flips written after the ``CH_BASE`` write then change only the new table. If
the tables differ, a lookup of a page whose bits differ may return either
table's bit until the next ``core_rst_n``, and a flip after the command may
copy old bits of its line into the new table. This procedure also serves with
the ECO.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two lanes, one page, no flip between
     - both return the same bias; their order in the channel is free
   * - lookup and flip of one page
     - the lookup returns the old bias if it entered the channel before the
       flip, the new one otherwise; which enters first is free
   * - lookup and flip of one line, other page
     - the lookup returns its page's bias, unchanged by the flip
   * - two flips of one page
     - applied in register order; the last one written stands
   * - lookup and set-base of one channel
     - as in Moving a table. Which enters first is free
   * - flip and set-base of one channel
     - a flip written before the ``CH_BASE`` write is done in the old table
       before the command is taken, and one written after it changes the new
       table
   * - two ``CH_BASE`` writes to one channel
     - the last value stands, and an earlier one may never be sent
   * - set-base behind an open command, or set-rate behind an open set-rate
     - it waits, with every request behind it, until the older command is
       answered. No result changes
   * - fifth open command in a channel
     - it waits, and every request behind it waits, until the oldest command
       is answered
   * - flip write-back and rate change in one channel
     - a write-back whose command was sent has its data taken before the
       clock is switched, and one not yet sent is sent after the change. The
       flip is done at its ``wdone`` in either case, and the commands are
       answered in the order that they entered
   * - ``RATE`` written again before the change is reported
     - the last value written stands, and ``RATE`` [7:4] reaches it. A rate
       written in between may run or be skipped
   * - ``ERROR`` cleared as its event comes
     - the bit stays set
   * - host tag used again while a request with it is outstanding
     - every request is answered with that tag, in any order. The answer does
       not show which request it belongs to, so keep tags unique where you
       need to tell them apart
   * - flip and a fill or eviction in one set
     - no effect on results; a way held by a line entry is never evicted
   * - replay and new lookup
     - parked requests of a line whose data has arrived replay ahead of new
       lookups, in arrival order
   * - rate change under traffic
     - no request lost or repeated; misses wait for the change to end
   * - reorder slot reuse
     - a device lane stops at 256 outstanding requests, so a slot is free
       again before its sequence number comes round
   * - device sequence mismatch
     - answered in order, status 2, count as the tag's low byte
   * - unsupported opcode
     - answered in the lane's order, status 1, bias 0, no cache access
   * - ingress queue region full
     - that lane stops accepting requests to that channel (``req_ready`` low
       while the head request needs a full region); other lanes go on
   * - flip queue full
     - the ``FLIP_CMD`` write answers ``reg_error``
   * - crossing FIFO full
     - the top holds requests for that channel
   * - every parked slot or line entry in use
     - new lookups to that channel wait at issue; replays go on, so the table
       always drains
   * - a set whose two ways are held by line entries
     - a miss to a third line of that set waits until one is released

Resets
------

All resets are asserted asynchronously and released through a synchroniser in
each clock domain that they reach. A reset must stay low for at least the
length given, so that every synchroniser, pipeline and handshake that it
clears has seen it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves running
     - Minimum
   * - ``core_rst_n``
     - the ``core_clk`` domain of the top and of every partition; each
       partition's lookup pipeline, cache state, line entries and parked
       requests; counters, error bits, flip queue and channel registers
     - ``ch_clk`` at its rate, each memory port's transfer engine, the
       register port
     - 32 ns
   * - ``ch_rst_n[K]``
     - channel K's clock switch (back to full rate) and its memory port's
       transfer engine; controller K
     - everything else
     - 32 ns
   * - ``reg_rst_n``
     - the register port
     - all traffic, and flips already taken by the core side
     - 40 ns

While ``core_rst_n`` is low, no lane accepts a request, no lane offers a
response, and no partition accepts or offers a word on its core side. Inside
a partition the reset reaches the ``ch_clk`` part through a synchroniser on
``ch_clk`` and acts there as a synchronous reset, so that the transfer engine,
which keeps running, never sees part of a word. The engine finishes a
write-back that it has started and drops read data for fills issued before
the reset, by identifier; a new fill waits until its identifier is free.
After release each partition clears its tag store in 64 ``ch_clk`` cycles and
then accepts requests.

``ch_rst_n[K]`` resets controller K and the partition's side of the port. The
engine's reset is synchronised on ``ch_clk`` in the same way. Requests go on
being accepted and hits answered. After release the partition issues again,
write-backs first, every fill whose data had not all arrived and every
write-back whose ``wdone`` had not come. A flip is never reported done before
its ``wdone``.

``reg_rst_n`` alone leaves traffic running. An access in progress is dropped;
a flip that the core side had taken completes and is counted.

Minimum lengths: ``core_rst_n`` must reach the three-stage ``ch_clk``
synchroniser while ``ch_clk`` may be stopped by a rate change (at most eight
``mem_lo`` periods, 10 ns) and then run three reduced-rate cycles (3.75 ns),
and it must reach the two-stage ``core_clk`` synchroniser: 14 ns, doubled to
32 ns. ``ch_rst_n`` must return the switch to full rate (two ``mem_lo`` and two
``mem_hi`` cycles, then the restart, under 10 ns) and then reach the
three-stage engine synchroniser (2.8 ns): about 13 ns, doubled to 32 ns.
``reg_rst_n`` must reach the two-stage ``reg_clk`` synchroniser and one more
``reg_clk`` edge (30 ns), and 40 ns is taken.

Scan
----

With ``scan_mode`` high, every register except those listed in the plan is
clocked by ``scan_clk`` and the reset synchronisers' outputs are held
released. With ``scan_en`` high as well, the chains shift from ``scan_in``
to ``scan_out``, one bit per ``scan_clk`` cycle. In functional use both are
0.
