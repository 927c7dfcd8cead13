..
   ----------------------------------------------------------------------------
   spec.rst : Valladolid-NQE block specification
   ----------------------------------------------------------------------------

=====================================
Valladolid-NQE Queue Engine Datasheet
=====================================

1. Design
=========

Valladolid-NQE (level ``nqe``) is the NVMe over Fibre Channel queue engine of a
quad-port 64GFC host bus adapter. The host places 64-byte submission entries in
rings in its own memory and rings a doorbell. The engine fetches the entries,
binds each command to a free FC exchange, sends it to the FC engine as an
FC-NVMe command IU, matches the response IU that returns on that exchange,
writes a 16-byte completion entry to the host's completion ring and raises
MSI-X after per-queue count and timer coalescing.

The engine serves 256 queue pairs. Queue pair N has submission queue (SQ) N,
completion queue (CQ) N and MSI-X vector N. Queue pair 0 is the admin queue of
its association. The engine holds 2,048 FC exchanges and 32 host read tags.

The block is one flat level in ASAP7, clocked at 850 MHz (1.176 ns) at SS,
0.63 V, 100 C. It contains about 48,000 standard cells and 17 SRAMs. There is
one clock (``clk``) and one synchronous reset (``rst_n``). Every interface is
valid/ready on ``clk`` and every port is registered inside the block.

The figures below are the design targets. Each is checked by the run named in
section 13.

.. table:: Main figures

   ==================================================  ==========================
   Figure                                              Target
   ==================================================  ==========================
   Clock                                               850 MHz (1.176 ns) at SS
   Sustained command issue                             1 per 8 cycles or better
   Sustained completion posting                        1 per 8 cycles or better
   Host read latency covered at full rate              800 cycles
   Last entry read beat to first command IU beat       10 cycles at most
   Last response IU beat to completion write request   12 cycles at most
   Queue pairs, exchanges, read tags                   256, 2,048, 32
   Queue size                                          2 to 4,096 entries
   Commands in flight per queue                        255 at most
   ==================================================  ==========================

2. Interfaces
=============

Every interface is a valid/ready channel on ``clk``. A transfer takes place in
a cycle in which both valid and ready are high. Once valid is high it stays
high, with its data unchanged, until the transfer. Ready may change at any
time. doc/interface.rst lists every port and what is seen at the ports.

The interfaces are listed below in the order of the pins along the south edge,
from west to east.

.. table:: Interfaces

   ==========================  ==========  ======  ==================================================
   Interface                   Direction   Prefix  Signals
   ==========================  ==========  ======  ==================================================
   Host read request           out         hrq\_   valid, ready, addr[63:0], tag[4:0], count[2:0]
   Host read data              in          hrd\_   valid, ready, data[255:0], tag[4:0], last
   Host write                  out         hwr\_   valid, ready, addr[63:0], data[255:0], strb[31:0]
   Clock, reset, scan enable   in                  clk, rst_n, scan_en
   FC transmit IU              out         ftx\_   valid, ready, data[255:0], last, xid[10:0], port[1:0]
   FC receive IU               in          frx\_   valid, ready, data[255:0], last, xid[10:0], bytes[5:0]
   Doorbell and configuration  in          dbc\_   valid, ready, data[63:0], last
   MSI-X request               out         msi\_   valid, ready, vector[7:0]
   Scan chains                 in, out             scan_in[15:0], scan_out[15:0]
   ==========================  ==========  ======  ==================================================

The block has 1,352 pins. Byte i of a 256-bit data bus is carried on bits
8i+7 to 8i. Multi-byte fields of NVMe structures are little-endian and fields
of FC-NVMe headers are big-endian, as their standards define them.

2.1 Host read
-------------

A read request asks for ``hrq_count`` (1 to 4) consecutive 64-byte submission
entries from byte address ``hrq_addr`` (64-byte aligned) under tag
``hrq_tag``. The host returns two 32-byte beats per entry on ``hrd_``, in
address order within the tag, with ``hrd_last`` on the final beat of the tag.
Beats of different tags may interleave in any way, and tags may complete in
any order. A tag is not reused before all of its beats have arrived.

2.2 Host write
--------------

Each host write carries one 16-byte completion entry. ``hwr_addr`` is the
entry's byte address (16-byte aligned). The entry sits in the 16 byte lanes of
the aligned 32-byte word that hold that address (lanes 0 to 15 when address
bit 4 is 0, lanes 16 to 31 when it is 1), and ``hwr_strb`` marks those lanes.
The other lanes are zero.

2.3 FC transmit and receive
---------------------------

A command IU is 96 bytes, sent as three beats on ``ftx_`` with ``ftx_last`` on
the third. ``ftx_xid`` (the exchange ID) and ``ftx_port`` (the FC port of the
queue's association) are the same on all three beats. Beats of different IUs
never interleave.

A response IU arrives on ``frx_`` as one or more beats ending with
``frx_last``. Only the beat with ``frx_last`` is read. ``frx_xid`` names the
exchange and ``frx_bytes`` gives the IU's length in bytes, which selects its
kind (section 4.4).

2.4 Doorbell and configuration
------------------------------

Doorbells and configuration packets share ``dbc_`` and take effect in arrival
order. A packet is one to three 64-bit beats, with ``dbc_last`` on its final
beat. Section 5 gives the formats.

2.5 MSI-X
---------

One request per interrupt, with the vector (the queue number) on
``msi_vector``. The request for vector N never appears at the port before the
``hwr_`` transfer of every completion entry that it covers.

3. Operation
============

3.1 Command path
----------------

A SQ tail doorbell writes the new tail into the queue's SQ pointer word and
then sets the queue's pending bit in the doorbell arbiter. The arbiter grants
one pending queue at a time to the entry fetcher, the high class first and
round robin within each class. A queue is never granted again before the
fetcher has reported the outcome of its previous grant.

For a granted queue the fetcher finds its fetch point, which is the end of the
queue's youngest live tag, or the SQ head when the queue has no live tag. The
fetcher then asks queue state for a fetch of up to four entries from that
point. Queue state reads the queue's words and limits the count by the SQ tail,
the end of the ring, the queue's CQ credit and the limit of 255 commands in
flight. It adds the count to the queue's outstanding count in the same
read-modify-write, so that credit is reserved at fetch time. The fetcher
records a tag with the queue, start slot and count, and sends the host read
request. It reports the outcome to the arbiter.

.. table:: Fetch outcomes

   ===========  ====================================================  ==========================
   Outcome      Condition                                             Arbiter action
   ===========  ====================================================  ==========================
   done         the fetch reached the SQ tail, or nothing to fetch    none (pending stays clear)
   rearm        stopped short of the tail (four entries, ring end)    pending set again
   blocked      entries wait but credit or the 255 limit allows none  queue moved to blocked set
   ===========  ====================================================  ==========================

A blocked queue is not granted. A CQ head doorbell for the queue, or a
completion posted while the queue had 255 commands in flight, wakes it: it
leaves the blocked set and becomes pending. A wake that arrives while the
queue's grant is still in flight is remembered, and a blocked outcome for that
grant then sets the pending bit instead.

Read data returns by tag. Entry k of tag t is written to entry buffer k at
words 2t (bytes 0 to 31) and 2t+1 (bytes 32 to 63), so the four entries of a
tag sit in four different SRAMs. An entry is ready once both of its beats are
written. The IU builder issues ready entries in order within each tag; tags
are served round robin. For each entry it takes an exchange ID from the
binder's prefetch queue, reads both words of the entry, assigns the queue's
next command sequence number, binds the exchange to the queue and command ID,
and sends the command IU. The IU builder's buffer reads win over read-data
writes, which wait in the host read data skid buffer.

A tag stays live until all of its beats have arrived and all of its entries
have been taken for issue. Tags retire one at a time, in about 4 cycles each,
and those of one queue in fetch order. Each retirement advances the queue's SQ
head to the end of the tag, wrapped to 0 at the end of the ring, and takes the
next start slot of queue state ahead of completions and fetches (section 6.1).
Completions report the SQ head as it stands when the completion takes its CQ
slot, so the head in a completion lags the issued entries by at most the
bound given in the interface specification, section 4.3.

3.2 Completion path
-------------------

The IU parser takes the exchange ID of each response and asks the exchange
binder for the exchange's context. The binder returns the context and releases
the exchange in the same operation if it was bound or orphaned. A response on
a bound exchange becomes a completion for the context's queue and command ID,
with the status of section 4.4. A response on a free or orphaned exchange, or
on an ID that the fresh-ID counter has not yet handed out since reset, posts
nothing.

The completion writer passes completions through the staging FIFO (bypassed
when empty). Each then takes its CQ slot in one queue-state read-modify-write:
the CQ tail and phase, the CQ base and the current SQ head are read, the tail
advances (inverting the phase at the ring's end) and the outstanding count
drops by one. Back-to-back completions to one queue take consecutive slots,
because the next operation on the same queue takes the forwarded word. The
completion entry is then written to the host. A completion whose queue is no
longer created is dropped without a host write.

A queue is granted only while its outstanding commands fit its free CQ slots,
so every completion finds a slot and a slow host stalls only its own queue.
The free CQ slots are (head - tail - 1) mod size, and the credit is the free
slots less the outstanding count.

3.3 Interrupts
--------------

The coalescer counts each completion when its ``hwr_`` transfer takes place.
When a completion takes the queue's count above its count threshold, or the
time threshold is 0, an interrupt is due. A walker visits every queue once
every 1,024 cycles. A prescaler shared by all queues marks one walker round
in every 83, and in that round the walker advances the timer of each queue
with a non-zero count. The timer unit is thus 84,992 cycles, which is 100 us
at 850 MHz less 0.01%, the unit that the NVM Express Base Specification gives
the aggregation time (section "Interrupt Coalescing"). When the timer reaches
a non-zero time threshold, an interrupt is due. A due interrupt clears the
count and the timer, and sets the vector's pending bit if the queue's
interrupt enable is set.

The coalescer takes one vector at a time from the pending bits into its
output register, whenever that register is empty, in round robin order among
the vectors then pending. The ``msi_`` port register and its skid buffer hold
two more requests, so up to three vectors are taken ahead of ``msi_``, and a
vector that falls due later waits behind them whatever its number. A vector
leaves the pending bits when its request passes on to the port register. A
due interrupt of a vector whose bit is still set gives no further request.

The prescaler runs from reset and is not aligned to any completion, so the
completion that starts a timer can fall anywhere in a timer unit. Later
completions do not restart it. For a time threshold T of 1 or more,
``msi_valid`` rises between (T - 1) x 84,992 + 9 and T x 84,992 + 9 cycles
after the cycle of that completion's ``hwr_`` transfer. An interrupt that
falls due at a completion rises 7 to 11 cycles after its transfer. The
offsets come from the wait for the completion's pipeline slot, the walker's
read slot, the MSI-X scan and the ``msi_`` port register. Both windows hold
with the interrupt enable set, no count threshold reached and no other
operation in the coalescer or request on ``msi_``. The window for some
thresholds is given below.

.. table:: Interrupt window

   ==============  =====================  ======================
   Time threshold  Earliest (cycles)      Latest (cycles)
   ==============  =====================  ======================
   0               7                      11
   1               9                      85,001
   2               85,001                 169,993
   T               (T - 1) x 84,992 + 9   T x 84,992 + 9
   255             21,587,977             21,672,969 (25.5 ms)
   ==============  =====================  ======================

A settings packet writes both thresholds, keeps the count and the timer and
leaves the prescaler alone. The interrupt then falls due at the first timer
visit at which the timer reaches the new time threshold, which is the next
visit if the timer has already reached or passed it. A time threshold of 0
raises nothing from the timer, and completions already counted are covered by
the interrupt of the next completion. A queue delete does not reach the
coalescer, so a running timer still raises its interrupt after the delete,
within the window above. A create of the queue clears the count, the timer
and a due interrupt that the coalescer has not yet taken from the pending
bits. A reset clears the prescaler and every due interrupt that is not yet
raised, and the first walker round after it is a timer round. No completion
counted before the reset raises an interrupt after it.

4. Entry and IU formats
=======================

4.1 Submission entry
--------------------

The engine passes each 64-byte entry to the FC engine untouched, as the NVM
Express Base Specification defines it (section "Submission Queue Entry"). It
reads only these fields.

.. table:: Submission entry fields read

   ======  ======  =================================================================
   Bytes   Field   Use
   ======  ======  =================================================================
   0       opcode  data direction: bit 0 host to controller, bit 1 controller to host
   2-3     CID     command ID, stored in the exchange context
   32-35   length  length of the SGL data block descriptor in DPTR, sent as data length
   ======  ======  =================================================================

4.2 Completion entry
--------------------

The completion entry follows the NVM Express Base Specification (section
"Completion Queue Entry").

.. table:: Completion entry

   ======  ======  ==================================================
   Bytes   Bits    Field
   ======  ======  ==================================================
   0-3             DW0, command specific (from the response)
   4-7             DW1, command specific (from the response)
   8-9             SQ head pointer
   10-11           SQ identifier (the queue number)
   12-13           command identifier
   14-15   0       phase tag
   14-15   15:1    status (SC bits 8:1, SCT bits 11:9, CRD 13:12, M 14, DNR 15)
   ======  ======  ==================================================

4.3 Command IU
--------------

The command IU follows FC-NVMe-2 (section "NVMe_CMND IU"): a 24-byte header,
the 64-byte entry at bytes 24 to 87 and 8 trailing bytes.

.. table:: Command IU byte map

   ======  ===================  ==================================================
   Bytes   Field                Value
   ======  ===================  ==================================================
   0       format ID            FDh
   1       FC ID                28h
   2-3     IU length            0018h (24 words)
   4-5     reserved             0
   6       category             01h for queue 0, 08h for other queues
   7       flags                bit 0 = opcode bit 0 (write), bit 1 = opcode bit 1 (read)
   8-15    connection ID        association ID (48 bits) then queue number (16 bits)
   16-19   CSN                  command sequence number of the queue
   20-23   data length          entry bytes 32-35, converted to big-endian
   24-87   submission entry     untouched
   88-95   trailing bytes       0
   ======  ===================  ==================================================

Beat 0 of the IU holds IU bytes 0 to 31, beat 1 bytes 32 to 63 and beat 2
bytes 64 to 95. The command sequence number is 0 for the first command issued
on a queue after its create and rises by one for each command issued on it.

4.4 Response IU
---------------

``frx_bytes`` selects the kind of response.

.. table:: Response kinds

   ===========  ============================  ===========================================================
   frx_bytes    Kind                          Completion posted
   ===========  ============================  ===========================================================
   12           all-zero good response        success: DW0, DW1 and status 0
   32           ERSP IU (FC-NVMe-2,           DW0 from IU bytes 16-19, DW1 from 20-23, status from
                section "ERSP IU")            bits 15:1 of IU bytes 30-31
   any other    termination by the FC engine  status SCT 3h, SC 70h (host pathing error), DW0 and DW1 0
   ===========  ============================  ===========================================================

The FC engine sends a termination (for example with ``frx_bytes`` 0) for every
exchange that it ends without a response, such as after a link or remote port
loss or an abort. This returns the exchange to the free list and completes the
command, so no exchange is lost until reset.

5. Doorbell and configuration packets
=====================================

Every packet starts with a beat whose bits 63:60 give the type and bits 59:52
the queue number. A packet of the wrong length for its type, or of an unknown
type, is dropped whole.

.. table:: Packet types

   ====  ======================  =====  ===============================================================
   Type  Packet                  Beats  Fields of beat 0 (further beats)
   ====  ======================  =====  ===============================================================
   0     SQ tail doorbell        1      11:0 new SQ tail
   1     CQ head doorbell        1      11:0 new CQ head
   2     queue create            3      11:0 SQ size - 1, 23:12 CQ size - 1, 24 class (1 = high),
                                        25 interrupt enable, 30:26 association index
                                        (beat 1: SQ base address, beat 2: CQ base address)
   3     queue delete            1      none
   4     coalescing settings     1      7:0 count threshold, 15:8 time threshold (units of 84,992 cycles)
   5     association entry       1      56:52 association index, 49:48 FC port, 47:0 association ID
   ====  ======================  =====  ===============================================================

Bits that no field of the packet's type names are ignored. Base addresses are
4 KiB aligned (bits 11:0 are ignored). A doorbell value beyond the queue's
size, and a doorbell for a queue that is not created, is dropped. A settings
packet for a queue that is not created still writes its thresholds, which
only a timer left running by a delete uses. A create of a created queue is
dropped. A delete of a queue that is not created ends at once. A create sets
the CQ phase to 1, the heads, tails, outstanding count and command sequence
number to 0, and both coalescing thresholds to 0 (an interrupt for every
completion).

6. Units
========

Each unit owns its memories and registers. Other units reach a memory only
through its owner.

.. table:: Units

   ==================  ==================  ==================================================
   Unit                Module              Holds
   ==================  ==================  ==================================================
   Decoder             nqe_dbc_decode      packet parsing, queue delete sequence
   Queue state         nqe_queue_state     created flags, queue base, SQ and CQ pointer SRAMs
   Arbiter             nqe_arbiter         pending, blocked and class bitmaps, in-flight flags
   Entry fetcher       nqe_fetcher         tag table, entry buffers, read-data writes
   Exchange binder     nqe_xchg_binder     exchange contexts, fresh-ID counter, free list
   IU builder          nqe_iu_builder      issue select, CSN table, association table
   IU parser           nqe_iu_parser       response decode, context lookup
   Completion writer   nqe_cpl_writer      staging FIFO, slot request, entry write
   Coalescer           nqe_coalescer       coalescing SRAM, walker, MSI-X pending bits
   Port registers      nqe_port_in/out     skid buffers on every interface
   Wrappers            nqe_sram_*          SRAM macros, chip enable held low in scan shift
   Clock gate          nqe_clock_gate      ICG cell with scan enable
   ==================  ==================  ==================================================

6.1 Queue state pipeline
------------------------

Queue state serves every operation on a queue through one read-modify-write
pipeline over its three SRAMs. An operation starts every second cycle at most.
It reads the three words in its first cycle, captures them in the second,
computes in the third (with the word forwarded from the operation ahead of it
when both name one queue) and writes back in the fourth. Reads fall on even
cycles of the pipeline's slot counter and writes on odd ones, so the
single-port SRAMs never see a read and a write in one cycle. Head advances
have the highest priority, then completion slot requests, fetches and decoder
operations. A decoder operation that has lost one start slot takes the next.

6.2 Exchange binder
-------------------

The binder holds 2,048 contexts in eight banks; exchange ID bits 2:0 select
the bank and bits 10:3 the word. After reset a fresh-ID counter hands out IDs
0 to 2,047 once, so no context needs clearing. A released ID is linked
through the contexts as a FIFO with head, tail and count registers, and a
prefetch queue of four IDs feeds the IU builder from the counter or the FIFO.
Each context read by the parser and its release are one atomic operation on
the bank. The delete sweep holds every bank alone. A fresh ID's context is
written free when the ID enters the prefetch queue, so a response held across
a reset on an ID that has just been handed out still finds no bound context.
Every bind is written before the first beat of its command IU reaches the
``ftx_`` port register, so a response can never arrive ahead of its bind.

6.3 Register files
------------------

The command sequence numbers (256 x 32 bits) and the association table (32
entries of a 48-bit association ID and a 2-bit FC port) are flip-flops in the
IU builder, written through clock gates one word at a time. The SRAM words
have no spare room for them (section 7).

7. Memories
===========

The seventeen SRAMs are ASAP7 fakeram macros. Read data appears on the
macro's output one cycle after the access and is captured in a register in
that cycle. A read during a write returns the old word, and a write replaces
the word. The chip enable is held low while ``scan_en`` is high.

.. table:: Memories

   ====================  =====  ===============  ===============  ==================
   Memory                Count  Macro            Owner            Address
   ====================  =====  ===============  ===============  ==================
   Queue bases, sizes    1      fakeram_256x128  queue state      queue
   SQ pointers           1      fakeram7_256x32  queue state      queue
   CQ pointers, phase    1      fakeram7_256x34  queue state      queue
   Coalescing state      1      fakeram7_256x32  coalescer        queue
   Entry buffers         4      fakeram7_64x256  fetcher          2 x tag + half
   Exchange contexts     8      fakeram7_256x34  binder           ID bits 10:3
   Completion staging    1      fakeram_256x128  cpl writer       FIFO slot
   ====================  =====  ===============  ===============  ==================

The word layouts are given below.

.. table:: Word layouts

   ====================  ==========  ===================================================
   Memory                Bits        Field
   ====================  ==========  ===================================================
   Queue bases, sizes    51:0        SQ base address bits 63:12
   \                     103:52      CQ base address bits 63:12
   \                     115:104     SQ size - 1
   \                     127:116     CQ size - 1
   SQ pointers           11:0        SQ tail
   \                     23:12       SQ head
   \                     24          class (1 = high)
   \                     29:25       association index
   \                     31:30       0
   CQ pointers, phase    11:0        CQ tail
   \                     23:12       CQ head
   \                     24          phase
   \                     25          interrupt enable
   \                     33:26       outstanding commands
   Coalescing state      7:0         count threshold
   \                     15:8        time threshold
   \                     23:16       count
   \                     31:24       timer
   Exchange context      33:32       state (0 free, 1 bound, 2 orphan)
   \                     31:24       queue (bound, orphan)
   \                     23:8        command ID (bound, orphan)
   \                     10:0        next free ID (free, linked)
   Completion staging    7:0         queue
   \                     23:8        command ID
   \                     38:24       status
   \                     70:39       DW0
   \                     102:71      DW1
   \                     127:103     0
   Entry buffer k        255:0       word 2t: bytes 0-31 of entry k of tag t,
                                     word 2t+1: bytes 32-63
   ====================  ==========  ===================================================

8. Reset, delete and test
=========================

8.1 Reset
---------

The reset is synchronous and active low. ``rst_n`` is registered at the port
and distributed to the units by a second register stage, so the units are in
reset from the second cycle after ``rst_n`` is sampled low to the second cycle
after it is sampled high. While a unit is in reset every ready and valid
output of the block is low, so no port accepts a transfer. Every clock gate's
enable includes the reset, so gated registers are reset too. SRAMs are not
reset: the created flags are flip-flops, the binder starts from its fresh-ID
counter, and a queue's words are written at its create.

Returns from before a reset are handled as follows. Read data for a tag that
has no request outstanding is accepted and dropped, and no read request is
sent for 1,024 cycles after the reset ends, which covers the 800-cycle read
latency. A response on an ID that the fresh-ID counter has not handed out
since the reset posts nothing and releases nothing. The FC engine must abort
the engine's open exchanges when the engine's reset is asserted, and must
finish those aborts, and drop every response of an exchange opened before the
reset, before it accepts the first command IU after the reset (it holds
``ftx_ready`` low until then).

8.2 Queue delete
----------------

A delete is a barrier on the doorbell channel: the decoder takes no packet
after the delete until the delete has ended. Up to two beats after the delete
are still accepted at the port and wait in its register, and ``dbc_ready``
stays low from then on. The decoder runs these steps in
order.

1. Queue state clears the queue's created flag. From then on, doorbells for
   the queue are dropped, fetches return nothing and completions are dropped.
2. The arbiter clears the queue's pending and blocked bits and waits until no
   grant of the queue is in flight. The fetcher waits until no fetch of the
   queue is in flight, marks the queue's live tags stale, and then waits until
   every one of them has received all of its read data. A fetch that waits
   for a free read tag can hold the marking back by hundreds of cycles, and
   entries of the queue that become ready meanwhile are still issued. A stale
   tag's entries are dropped without issue, and its data without head
   advance. No host read of the queue's ring is therefore open when the
   delete ends.
3. The binder holds the IU builder's issue, waits until every bind already
   selected has been written, and sweeps the contexts, marking the queue's
   bound exchanges as orphans. The sweep holds the banks alone, so no response
   is released during it. Responses on orphans release the exchange and post
   nothing.
4. The completion writer waits until every completion that had reached it
   before this step has taken its slot and until every entry that it has
   built has transferred on ``hwr_``. Completions of the deleted queue that
   had not taken their slot are dropped. No host write to the queue's ring is
   therefore left when the delete ends.

A create of the queue that follows the delete is therefore taken only once no
grant, host read, issue, bind, staged completion or host write of the old
queue is left. A delete lasts at most one host read latency plus the sweep
(768 cycles) and the drain.

8.3 Test
--------

Scan is full, with 16 chains from ``scan_in`` to ``scan_out``, stitched by
clock leaf once the clock tree is built. The chains are added after synthesis, so the RTL ties
``scan_out`` low and leaves ``scan_in`` unread. While ``scan_en`` is high every
clock gate passes the clock and every SRAM chip enable is low. The ``func``
mode holds ``scan_en`` at 0. The ``shift`` mode times the chains at 100 MHz,
and ``scan_en`` itself as an input with the shift budget.

9. Pipeline budgets
===================

The two fixed latencies are counted from the cycle of the transfer on the
input port to the first cycle in which the output port's valid is high, with
no contention. The stages are given below.

.. table:: Command latency budget

   =====  =====================================================================
   Cycle  Stage
   =====  =====================================================================
   0      last beat of the entry transfers on ``hrd_``
   1      beat in the port register, entry buffer write, entry marked ready
   2      issue select, exchange ID taken, read of word 2t
   3      read of word 2t+1, word 2t captured
   4      word 2t+1 captured
   5      header beat built into the ``ftx_`` output register
   6      ``ftx_valid`` high (budget 10)
   =====  =====================================================================

A lone entry therefore takes 6 cycles. The fourth entry of a tag whose beats
arrive back to back follows three IUs of three beats each and still lands
within 10 cycles of its own last beat.

.. table:: Completion latency budget

   =====  =====================================================================
   Cycle  Stage
   =====  =====================================================================
   0      response transfers on ``frx_``
   1      beat in the port register, context read
   2      context word captured in its bank register
   3      context returned to the parser, completion formed
   4      release written, completion through the staging bypass, slot request
   5      slot request accepted at a start slot, queue words read
   6      words captured
   7      slot computed
   8      slot response captured by the completion writer
   9      entry built into the ``hwr_`` output register
   10     ``hwr_valid`` high (budget 12)
   =====  =====================================================================

Queue state starts an operation only in every second cycle. A slot request
that meets a start slot in cycle 4 is accepted at once, and the completion
then takes 9 cycles.

10. Throughput
==============

A tag holds its four entries for about 830 cycles (800 cycles of read latency,
8 beats and the issue). One command every 8 cycles needs 830 / 32 = 26 tags
when every doorbell rings at least four entries. With 32 tags the engine
fetches up to 128 / 830 = 0.154 entries a cycle against the 0.125 needed, and
the four entry buffers hold exactly 2 words for each of the 32 tags. Per
command the engine needs one fetch quarter, one slot operation and one head
advance quarter in queue state (about two operations of two cycles every 8
cycles), three ``ftx_`` beats, two ``hrd_`` beats and one ``hwr_`` beat.

11. Size
========

The plan estimated 48,000 standard cells of 0.15 um2 (7,200 um2). The first
synthesis of the full RTL with ``NUM_TAGS`` = 32 gave 76,481 cells (23,865 um2
with the SRAMs) before the long paths were reworked, and the reworked RTL
gives the figures below. The planned size is corrected to them. The largest
single item is the command sequence number file of section 6.3, which the
SRAM words cannot hold.

.. table:: Size at synthesis

   ====================================  ====================================
   Item                                  Value
   ====================================  ====================================
   Standard cells                        65,793 (11,873 um2 with scan flops)
   Flip-flops                            about 19,500
   CSN file                              8,192 flip-flops and 256 clock gates
   SRAMs                                 17 (13,111 um2)
   Core at 53% utilization               345 x 138 um (2.5:1)
   ====================================  ====================================

``NUM_TAGS`` stays at 32. Values below 26 miss the throughput of section 10,
and values above 32 need deeper entry buffers than the 64-word SRAMs give.

12. Floorplan and clock
=======================

The outline is a rectangle of 2.5:1 with all pins on the long south edge,
which abuts the adapter's fabric. The core is sized for a starting utilization
of 53% (standard cells, taps and macros over the core). Pins sit on M5 and M7
in the fabric's port order from west to east, with the clock, reset and scan
enable at mid-edge between host write and FC transmit and the scan chain pins
at the two ends. The port registers sit in a strip about 10 um deep along the
pin edge.

The SRAMs sit in a band along the north edge, in the data-flow order of the
pins below them, in R0 or MY so that their pin edges face a routing channel:
the four entry buffers as two face-to-face pairs, the completion staging
macro, the eight exchange contexts as four stacks of two in two face-to-face
pairs, then the queue base, SQ and CQ pointer and coalescing macros. Signals
route on M1 to M7, M1 only at the cells' pins. M8 and M9 carry a power mesh fed from bumps on a 50 um
pitch.

The clock enters at mid-edge. A trunk runs north to the die centre and splits
into four to eight taps, below which local trees are built with the taps as
roots. SRAM clock pins hang on the register tree and are targeted 10 to 20 ps
before the mean flop arrival. The skew budget of 80 ps is split into 10 ps
for the trunk and taps, 50 ps for the local trees and 20 ps for the SRAM
offset. The insertion delay is at most 350 ps to every flop and SRAM clock
pin.

13. Verification
================

The Python reference model (model/nqe_ref.py) and two Murphi models (make
model) are written from this specification. The self-checking testbench
(tb/nqe_tb.sv) runs the cases below; the workload run gives the throughput
figures and the activity for power, and the latency run gives the latency
figures. In every run the scoreboard holds each completion of a live queue to
the SQ head bound of the interface specification, section 4.3.

.. table:: Bench runs

   ==================  ====================================================================
   Run                 Checks
   ==================  ====================================================================
   workload            sustained traffic, FIGURE cycles_per_command, cycles_per_completion
   latency             FIGURE command_latency and completion_latency, per entry, no contention
   reset               reset alone in mid-traffic, access in the first cycle after it,
                       no MSI-X after it from a timer running across it
   delete              delete and re-create in mid-traffic, late data and responses, the
                       MSI-X of a timer running across the delete, a delete while the
                       queue's fetch waits for a read tag
   sqhead, refetch     completions held back by hwr_ready while a 2-entry SQ issues its one
                       command, whose completion must carry the head past its own slot, then
                       tails rung 1, 5 and 8 ahead, no entry fetched twice or missed
   exchanges           all 2,048 exchanges bound, released out of order and bound again
   cqfull              a CQ never drained, blocked high-class queues beside a low-class one,
                       a queue blocked on credit woken by its own CQ head doorbell, not a neighbour's
   terminate           every open exchange terminated by the FC engine
   coalesce            count and time thresholds, MSI-X after its host writes, the
                       interrupt window in cycles at time thresholds 1 and 2, a settings
                       packet while a timer runs
   vectors             the reference model's IU and completion vectors
   stress              random mix with back-pressure on every output
   models              one case for each counterexample of the protocol models
   ==================  ====================================================================

14. RTL freeze
==============

The RTL is frozen. From freeze on, an RTL change needs a reason from a
report, a review or a failing test, and its commit names that reason. Two
changes have been taken since, and the frozen source is the content of rtl/
at commit 64b6b64:

* the timer prescaler of section 3.3, which sets the time threshold unit to
  100 us. It adds 7 flip-flops with a synchronous reset and about 35 logic
  cells to the coalescer and no clock gate. The coalescing SRAM word and every
  existing register are unchanged.
* the order of queue state's start slots (section 6.1), which lets a head
  advance go ahead of completion slot requests, so that the SQ head in a
  completion meets the bound of the interface specification, section 4.3.

The floorplan frozen with it has the outline below, as the floorplan stage
of run R12 made it (build/flow/2_floorplan.json and the placed DEF).

.. table:: Frozen outline

   ====================  =============================
   Item                  Value
   ====================  =============================
   Die                   349.272 x 142.560 um
   Die area              49,792 um2
   Core                  344.952 x 138.240 um
   Core area             47,686 um2
   Pins                  all on the south edge
   ====================  =============================
