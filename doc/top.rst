Top
===

The top, ``btc_top``, takes lookups from four lanes (``host0``, ``host1``,
``dev0`` and ``dev1``), queues them by channel, sends them to the four
partitions ``u_channel0`` to ``u_channel3`` and returns each answer on the lane
that asked. It also holds the command source, which sends flips, rates and
table bases to the partitions, and the register port. Every port and register
is defined in the Interface specification. This document describes how the
top is built, so that you can debug it, time it and change it.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``btc_top``
     - test clock muxes, reset synchronisers, the six SRAMs and the partitions
   * - ``btc_ingress_lane``
     - input register, region pointers, device sequence count, lane credits
   * - ``btc_request_router``
     - lane-to-channel match, command slot, output queue for each channel
   * - ``btc_response_router``
     - holding register for each channel, device stages, answer events
   * - ``btc_host_response``
     - 32-entry response queue and output register of a host lane
   * - ``btc_reorder_buffer``
     - filled bits, write and drain of a device lane's reorder SRAM
   * - ``btc_command_source``
     - flip queue, pending settings, command register
   * - ``btc_register_port``
     - ``reg_clk`` side of the register port, ``ID`` and ``SCRATCH``
   * - ``btc_register_file``
     - ``core_clk`` side of the register port, registers and counters
   * - ``btc_flop_fifo``, ``btc_event_counter``, ``btc_round_robin``
     - register FIFO, counter and four-way pick used above

Request path
------------

A lane request is taken into the lane's input register and written into the
lane's ingress queue in the next cycle. Each ingress queue (``u_ingress_host0``
and so on) is split into four regions of 32 entries, one for each channel, and
the region is chosen by ``page[10:9]``. The queue word holds the channel word
without its source and command bits, so the page is already reduced to 22
bits. ``req_ready`` is low while the held request's region is full or while
the lane has no credit left (see Credits), so a full region stops only
requests behind it on that lane.

Each cycle the router matches lanes to channels with one round of
request, offer and accept (iSLIP). A lane asks for every channel whose region
holds a request, including the one being written in that cycle. Each channel
offers itself to one asking lane by round robin, and each lane accepts one
offer by round robin. The pointers move only past an accepted match, so they
fall out of step and the match becomes complete under steady load. A channel
takes part only while its output queue has room for one more word.

A match is read out in three stages, and you should expect every lane word in
the same cycle position:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - match
     - grants registered, region counts still include the granted entry
   * - read
     - region read pointer and count advance, queue SRAM read
   * - fetch
     - SRAM output registered with its channel
   * - merge
     - lane words and the command word pushed into the channel's output queue

The output queue of each channel (8 words) drives ``req_valid`` and
``req_data`` from registers. A space counter is decremented one cycle after a
grant and incremented when the partition takes a word, so a word is granted
only when its place in the queue is certain. The loop from a grant to the
return of its space is five cycles with ``req_ready`` high, so eight words
keep one word a cycle flowing with three to spare.

A request taken from a lane reaches the partition five cycles later at the
earliest.

Response path
-------------

Each partition's answer is taken into a holding register. Command answers are
counted there and dropped. A host word goes straight into its lane's response
queue, which takes a word from every channel in the same cycle, so a host word
never waits in the holding register. A device word goes into an 8-word stage
for its lane and channel, and waits in the holding register only while that
stage is full.

A host queue keeps 32 words in order of arrival and feeds an output register.
A word that finds the queue empty and the output free goes straight into the
output register, so a host answer leaves two cycles after the partition hands
it over.

A device lane's reorder buffer (``u_reorder_dev0``, ``u_reorder_dev1``) holds
256 slots, two 16-bit entries to a 64-bit word, written with a mask for one
half. Each cycle the device lane stores one staged word at its slot and sets
the slot's filled bit. The drain reads the head slot once it is filled and
puts the answer into a 4-word output queue. A staged word whose slot is the
head goes straight to the output queue without an SRAM write, which saves
both the write and the read when answers arrive in order. The drain stalls
for a cycle when the write in the same cycle lands in the word that it reads,
to avoid a read and a write of one SRAM address on one edge.

The write port of a reorder buffer takes one word a cycle, which is exactly
the rate of a device lane at full load, so a backlog in the stages never
shrinks by itself. The stages are therefore 8 words deep, enough to ride out
the spread in answer times between channels. With shallower stages a full
stage holds up the holding register, and through it the host answers of that
channel.

The response word is built in the holding register from the channel word. The
tag is the handle, the status is 1 for an opcode other than 0 and 2 for a
device word whose flag is set, and the bias and miss bits are taken from the
partition's result bits. A status 2 answer returns the bias that the partition
found.

Credits and reorder slots
-------------------------

Each lane counts its requests from acceptance to the response transfer. A host
lane stops accepting at 32, the size of its response queue, and a device lane
at 256, the number of reorder slots. Because the response space is reserved
before a request is taken, the host queues and the reorder buffers never
refuse a word, and a lane whose ``rsp_ready`` is low fills only its own queue.
The holding registers and device stages always drain, so every other lane goes
on.

The device sequence count advances when a request is written into the ingress
queue, which happens in lane order. The count is the reorder slot and the low
byte of the handle. A request whose ``tag[7:0]`` differs from the count gets
the flag bit, and the lane's mismatch counter and error bit are set.

The credit loop limits a host lane to 32 words per round trip. The top itself
adds seven cycles (five on the way in and two on the way out), so a host lane
keeps full rate while the partition answers within 25 cycles of taking a word.
A device lane has no such limit in practice.

Command source
--------------

A write of ``FLIP_CMD`` pushes the page and the new bias into the 16-entry
flip queue. Writes of ``CH_BASE``\ K and of ``RATE`` mark a setting as pending
(``RATE`` marks every channel whose bit changes) and record how many flips are
queued ahead of it. A setting is sent once those flips have left, so every
command enters its channel in the order that software wrote it. A second
write of a pending setting sends only the latest value.

The command source loads one command at a time into its command register. A
due setting wins over the flip queue, and settings go in the order base 0 to
3, then rate 0 to 3. The command takes part in the match as a fifth requester
and wins its channel in that cycle. It follows the lane words through three
register stages, so it joins them at the merge. A flip carries the flip number
(count of flips sent, modulo 256) in its handle.

``FLIP_STATUS`` counts flips sent when they leave the flip queue and flips done
when the partition answers the flip command.

Register port
-------------

``btc_register_port`` runs on ``reg_clk``. It answers ``ID`` and ``SCRATCH``
itself. Any other address is passed to ``core_clk`` through one four-phase
handshake. The request, write flag, word address and the low 25 bits of the
write data are held in registers while the request is high, and
``btc_register_file`` takes them after a two-stage synchroniser. It decodes
the address, reads or writes in two further cycles and raises the acknowledge
with the read data and error bit held. The ``reg_clk`` side copies them once
the synchronised acknowledge is high, drops the request and raises ``reg_ack``.
It starts a new request only after the synchronised acknowledge is low again.

The ``core_clk`` reset state reaches ``reg_clk`` through a synchroniser. While
it shows the core domain in reset, an access to a core register is answered at
once with ``reg_error``, and an access waiting for the core side is answered
the same way. After a core reset the core side waits for the request to be low
before it takes a new one, so a request dropped by the reset is never carried
out late.

A register access takes about five ``reg_clk`` cycles, including the return
of the handshake.

Clocks and resets
-----------------

``u_core_clock_mux`` and ``u_reg_clock_mux`` select ``scan_clk`` at the clock
roots when ``scan_mode`` is high. The muxed core clock also drives the
``core_clk`` pin of every partition.

``core_rst_n`` and ``reg_rst_n`` each pass through a ``reset_sync`` on the
muxed clock of their domain. These are the only registers with an asynchronous
reset. Every control register of the top uses its domain's synchroniser output
as a synchronous reset, and datapath registers have none. Because that output
is asserted asynchronously, it also gates every lane's ``req_ready`` and
``rsp_valid``, the partitions' ``req_valid`` and ``rsp_ready`` and
``reg_ack``, so no transfer takes place while a domain is in reset. The
partitions get the raw ``core_rst_n`` and ``ch_rst_n``.

A core reset clears every queue, count, credit, counter and register of the
core domain. The SRAM contents are left as they are, because every read is
guarded by a count or a filled bit. A register reset clears only the
``reg_clk`` side. An access in progress is dropped, and a flip already taken
by the core side is queued, sent and counted as usual.

Clock gates
-----------

Each entry of the register FIFOs, the host queues and the flip queue, each
counter, the table bases and ``SCRATCH`` are on a ``clock_gate`` with its test
enable on ``scan_en``. A gated register that has a reset keeps its gate open
during reset so that the reset is taken.

Size and timing
---------------

A trial synthesis of the top with the partitions as black boxes, at the slow
corner with the RVT cells and a 1.0 ns clock, gives about 27,300 cells, of
which about 8,200 are registers. It meets the clock by the synthesis estimate.
This is well above the 15,000 cells first planned. The host response queues
(about 7,700 cells) and the 32 event counters (about 4,500) are the largest
parts. The figure rests on the typical-only SRAM views and is an estimate.
