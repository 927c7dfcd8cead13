..
   ----------------------------------------------------------------------------
   interface.rst : ports and port behaviour of the nqe block
   ----------------------------------------------------------------------------

=========================================
Valladolid-NQE Interface Specification
=========================================

1. Design
=========

The queue engine ``nqe`` meets the adapter's central fabric through seven
valid/ready interfaces on one clock, plus clock, reset and scan pins. Every
port is registered inside the block. An input passes through one register
stage with a skid buffer, and each output, ready signals included, is driven
straight from a flip-flop, so there is no path from an input pin to an output
pin within a cycle.

Entry, IU and packet formats are those of the Valladolid-NQE Queue Engine
Datasheet (the datasheet below), sections 4 and 5, and are not repeated here.

2. Ports
========

2.1 Pin order
-------------

All 1,352 pins sit on the south edge. The groups are placed from west to east
in the order below. Within a group the pins follow the order of its port table
in this section, with bus bits from bit 0 upward.

.. table:: Pin groups, west to east

   =====  ======================================  =====
   Order  Group                                   Pins
   =====  ======================================  =====
   1      Scan chain inputs                       16
   2      Host read request (``hrq_``)            74
   3      Host read data (``hrd_``)               264
   4      Host write (``hwr_``)                   354
   5      Clock, reset, scan enable (mid-edge)    3
   6      FC transmit (``ftx_``)                  272
   7      FC receive (``frx_``)                   276
   8      Doorbell and configuration (``dbc_``)   67
   9      MSI-X (``msi_``)                        10
   10     Scan chain outputs                      16
   =====  ======================================  =====

2.2 Host read request
---------------------

The engine asks the host for submission entries on these ports.

.. table:: Host read request ports

   =============  =====  =====  ====================================================
   Port           Dir    Width  Meaning
   =============  =====  =====  ====================================================
   hrq_valid      out    1      request valid
   hrq_ready      in     1      fabric accepts the request
   hrq_addr       out    64     byte address of the first entry (64-byte aligned)
   hrq_tag        out    5      read tag, 0 to 31
   hrq_count      out    3      consecutive entries requested, 1 to 4
   =============  =====  =====  ====================================================

2.3 Host read data
------------------

The host returns the entries on these ports, two beats per entry.

.. table:: Host read data ports

   =============  =====  =====  ====================================================
   Port           Dir    Width  Meaning
   =============  =====  =====  ====================================================
   hrd_valid      in     1      beat valid
   hrd_ready      out    1      engine accepts the beat
   hrd_data       in     256    entry bytes 0-31 (first beat) or 32-63 (second beat)
   hrd_tag        in     5      tag of the request
   hrd_last       in     1      final beat of the tag
   =============  =====  =====  ====================================================

2.4 Host write
--------------

Completion entries leave on these ports, one entry per transfer.

.. table:: Host write ports

   =============  =====  =====  ====================================================
   Port           Dir    Width  Meaning
   =============  =====  =====  ====================================================
   hwr_valid      out    1      write valid
   hwr_ready      in     1      fabric accepts the write
   hwr_addr       out    64     byte address of the entry (16-byte aligned)
   hwr_data       out    256    the entry in 16 byte lanes, the other lanes zero
   hwr_strb       out    32     byte enables, one per lane
   =============  =====  =====  ====================================================

2.5 Clock, reset and test
-------------------------

The clock, reset and scan enable sit at mid-edge, and the scan chain pins at
the two ends of the edge.

.. table:: Clock, reset and test ports

   =============  =====  =====  ====================================================
   Port           Dir    Width  Meaning
   =============  =====  =====  ====================================================
   clk            in     1      core clock, 850 MHz (100 MHz in scan shift)
   rst_n          in     1      reset, synchronous to ``clk``, active low
   scan_en        in     1      scan shift enable, low in functional operation
   scan_in        in     16     scan chain inputs (west end)
   scan_out       out    16     scan chain outputs (east end)
   =============  =====  =====  ====================================================

The RTL ties ``scan_out`` low and leaves ``scan_in`` unread. The chains
exist only in the netlist, after scan insertion.

2.6 FC transmit
---------------

Command IUs leave on these ports, three beats per IU.

.. table:: FC transmit ports

   =============  =====  =====  ====================================================
   Port           Dir    Width  Meaning
   =============  =====  =====  ====================================================
   ftx_valid      out    1      beat valid
   ftx_ready      in     1      FC engine accepts the beat
   ftx_data       out    256    IU bytes 0-31, 32-63 or 64-95
   ftx_last       out    1      third beat of the IU
   ftx_xid        out    11     exchange ID, the same on all three beats
   ftx_port       out    2      FC port of the queue's association, the same on all beats
   =============  =====  =====  ====================================================

2.7 FC receive
--------------

Response IUs and terminations arrive on these ports.

.. table:: FC receive ports

   =============  =====  =====  ====================================================
   Port           Dir    Width  Meaning
   =============  =====  =====  ====================================================
   frx_valid      in     1      beat valid
   frx_ready      out    1      engine accepts the beat
   frx_data       in     256    IU beat, lane i holding IU byte i of a one-beat IU
   frx_last       in     1      final beat of the IU
   frx_xid        in     11     exchange ID, read with ``frx_last``
   frx_bytes      in     6      IU length in bytes, read with ``frx_last``
   =============  =====  =====  ====================================================

Only the beat with ``frx_last`` is read. Earlier beats are accepted and
dropped, so a 32-byte ERSP IU must arrive as one beat.

2.8 Doorbell and configuration
------------------------------

Doorbells and configuration packets share these ports and take effect in
arrival order.

.. table:: Doorbell and configuration ports

   =============  =====  =====  ====================================================
   Port           Dir    Width  Meaning
   =============  =====  =====  ====================================================
   dbc_valid      in     1      beat valid
   dbc_ready      out    1      engine accepts the beat
   dbc_data       in     64     packet beat
   dbc_last       in     1      final beat of the packet
   =============  =====  =====  ====================================================

2.9 MSI-X
---------

Interrupt requests leave on these ports.

.. table:: MSI-X ports

   =============  =====  =====  ====================================================
   Port           Dir    Width  Meaning
   =============  =====  =====  ====================================================
   msi_valid      out    1      request valid
   msi_ready      in     1      fabric accepts the request
   msi_vector     out    8      vector, equal to the queue number
   =============  =====  =====  ====================================================

3. Transfers
============

A transfer takes place at the clock edge that ends a cycle in which valid and
ready are both high. The rules below bind the engine and its partners alike.

* Once valid is high it stays high, with its data unchanged, until the
  transfer. A reset is the one exception (section 5).
* Ready may rise or fall in any cycle. The engine's ready outputs do not
  depend on valid in the same cycle, and a partner's ready may depend on the
  engine's valid.
* The beats of one read tag, IU or packet need not be in consecutive cycles.
  Beats of different IUs never interleave on ``ftx_``. Beats of different tags
  may interleave on ``hrd_`` in any way.

4. Normal operation
===================

4.1 Command sequence
--------------------

A command passes the ports in the steps below. A latency counts from the cycle
of the transfer on the input port (cycle 0) to the first cycle in which the
output valid is high, with the output ready high and no other traffic.

.. table:: Command sequence

   ====  =======  ==================================================  ==========================
   Step  Port     Seen at the port                                    Latency
   ====  =======  ==================================================  ==========================
   1     dbc\_    SQ tail doorbell for queue q (one beat)             \-
   2     hrq\_    read request for up to four new entries of q        not fixed (arbitration)
   3     hrd\_    two beats per entry, ``hrd_last`` at the end        host read latency
   4     ftx\_    one command IU per entry, three beats               6 cycles from the entry's
                                                                      second beat, 10 at most
   5     frx\_    response IU on the IU's exchange ID                 FC engine
   6     hwr\_    completion entry in the next CQ slot of q           9 or 10 cycles from the
                                                                      response, 12 at most
   7     msi\_    request for vector q                                after the ``hwr_`` transfer
                                                                      (section 4.4)
   ====  =======  ==================================================  ==========================

A doorbell that rings n entries gives at least n / 4 read requests, because a
request stops at four entries, at the end of the ring and at the queue's
credit. The host read latency may be up to 800 cycles at full rate. A longer
latency lowers the throughput and is otherwise handled correctly.

4.2 Field values
----------------

The values that the engine drives, beyond the format fields of the
datasheet, are given below.

.. table:: Field values at the ports

   ========================  ============================================================
   Field                     Value
   ========================  ============================================================
   hrq_addr                  SQ base + 64 x slot of the first entry requested
   hrq_count                 entries from that slot to the SQ tail, limited to 4, to the
                             end of the ring and by the credit of section 4.3
   hrq_tag                   a tag whose previous request has received all its beats and
                             whose entries have all been taken for issue (their IUs can
                             still wait for ``ftx_ready``)
   ftx_data, beat 0          header in lanes 0-23, entry bytes 0-7 in lanes 24-31
   ftx_data, beat 1          entry bytes 8-39
   ftx_data, beat 2          entry bytes 40-63 in lanes 0-23, zero in lanes 24-31
   ftx_xid                   0, 1, 2 and upward in IU order after a reset, until 2,047
                             has been used, then released IDs in the order of release
   ftx_port                  port of the association entry named at the queue's create
   IU bytes 16-19 (CSN)      0 for the queue's first IU after its create, then one more
                             for each further IU of the queue, in ``ftx_`` order
   hwr_addr                  CQ base + 16 x CQ tail (tail 0 at create, one more per
                             completion, wrapping at the CQ size)
   hwr_strb                  0000FFFFh when ``hwr_addr`` bit 4 is 0, FFFF0000h when it is 1
   entry bytes 8-9           SQ head when the completion took its slot, 0 to SQ size - 1
   entry bytes 10-11         queue number
   entry bytes 12-13         command ID, entry bytes 2-3 of the command
   entry byte 14 bit 0       phase, 1 on the first pass through the CQ after the create,
                             inverted at each wrap
   entry DW0, DW1, status    from the response, datasheet section 4.4
   msi_vector                queue number
   ========================  ============================================================

4.3 Order and credit
--------------------

These rules hold at the ports for each created queue.

* The queue's read requests cover its ring in order, from slot 0 at its
  create onward. Each entry between an old and a new SQ tail is requested
  once, with no gap or repeat.
* IUs of one read request leave in entry order. IUs of different requests and
  of different queues may leave in any order.
* An exchange ID reappears on ``ftx_`` only after the ``frx_`` transfer of the
  response or termination that released it.
* Completions leave on ``hwr_`` in the order in which their responses arrived
  on ``frx_``. A response on a free or orphaned exchange, or on an ID not
  handed out since reset, leaves no write.
* A queue has at most 255 commands in flight, counted from the read request
  to the completion's CQ slot, and no more than its free CQ slots
  ((head - tail - 1) mod size). The engine therefore writes only CQ slots that
  the host has released by its CQ head doorbell.
* A queue that waits for CQ credit stalls neither other queues nor ``frx_``.
  When queues of both classes have entries to fetch, the high class is served
  first.
* The SQ head in a completion moves forward in ring order, a read request at a
  time, and never passes an entry whose beats have not all arrived on
  ``hrd_``. It covers every read request of the queue whose IUs, and those of
  every older request of the queue, had all transferred on ``ftx_`` at least
  200 cycles before the completion's response transferred on ``frx_``. The
  bound allows for all 32 read tags retiring one at a time. It does not hold
  for a queue whose delete has been sent.

4.4 Interrupts
--------------

A completion is counted when its ``hwr_`` transfer takes place. The count
threshold c and the time threshold t come from the coalescing settings packet
and are both 0 after a create. The time threshold counts in units of 84,992
cycles (100 us). The request for vector N follows the rule below.

.. table:: Interrupt requests

   ==========  =================================================================
   Settings    Request for vector N
   ==========  =================================================================
   t = 0       after each completion of queue N
   t > 0       at the (c + 1)-th completion counted since the last due interrupt,
               or at the t-th timer visit after the first of them, whichever is
               first
   ==========  =================================================================

A queue's timer visits are 84,992 cycles apart, at a phase that no completion
sets. ``msi_valid`` therefore rises (t - 1) x 84,992 + 9 to t x 84,992 + 9
cycles after the ``hwr_`` transfer of the completion that starts the timer
(9 to 85,001 cycles for t = 1), and 7 to 11 cycles after the transfer of a
completion that makes the interrupt due. The windows hold while no other
completion, settings packet or request is in the way. The datasheet, section
3.3, derives them.

A request is made only while the queue's interrupt enable, set at its create,
is 1. For each completion of such a queue, a request for its vector
transfers on ``msi_`` after the completion's ``hwr_`` transfer, unless a
create of the queue clears its coalescing state first. Vectors are taken for
requests in round-robin order among those pending, up to three requests ahead
of ``msi_``, so a vector that falls due later waits behind those already
taken, whatever its number (datasheet, section 3.3).

5. Reset
========

``rst_n`` is sampled on ``clk`` and passes two register stages before it
reaches the units. Let cycle L be the first cycle in which ``rst_n`` is low
and cycle H the first in which it is high again. The ports then behave as
below. One cycle low is enough for a full reset.

.. table:: Reset at the ports

   ==============  ================================================================
   Cycles          Ports
   ==============  ================================================================
   L+1, L+2        Outputs unchanged and may still transfer. Inputs may still be
                   accepted, and what they carry is discarded with the reset.
   L+3 to H+2      Every valid and ready output is low. An output that was valid
                   in L+2 drops without a transfer.
   H+3             ``hrd_ready``, ``frx_ready`` and ``dbc_ready`` high. A transfer
                   in this cycle is taken normally.
   H+4             First cycle in which an output valid can be high.
   H+1027          First cycle in which ``hrq_valid`` can be high.
   ==============  ================================================================

After the reset no queue is created, all exchanges and tags are free, the
fresh-ID counter restarts at 0 and the association table holds zeros. Section
6.5 gives the outcome of traffic from before the reset.

6. Requests that meet
=====================

The cases below are those in which two requests reach one queue word,
exchange, buffer or vector. Where an outcome says that the order is free,
both orders are correct and a check must accept either.

6.1 Queue words
---------------

Queue state serves all operations on a queue through one read-modify-write
pipeline with forwarding, so no operation loses another's write. The outcomes
at the ports are given below.

.. list-table:: Operations on one queue
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - SQ tail doorbell and fetch (SQ word)
     - The fetch sees the tail from before or after the doorbell (order free).
       Entries that it misses are requested after the doorbell, so each entry
       is requested once.
   * - SQ tail doorbell and SQ head advance (SQ word)
     - Both take effect (order free).
   * - SQ head advance and completion (SQ word)
     - The completion carries the head as it stood when it took its slot
       (order free).
   * - Two completions (CQ word)
     - Consecutive CQ slots, in the order of their responses on ``frx_``. The
       phase inverts where the pair straddles the end of the ring.
   * - Completion and CQ head doorbell (CQ word)
     - Both take effect (order free). The completion's slot does not depend
       on the doorbell, because its credit was reserved at fetch.
   * - Fetch and completion (CQ word)
     - Both take effect (order free). A completion leaves the CQ credit as it
       was, since it takes one slot and ends one command in flight. It does
       raise the 255 limit by one, which a fetch ahead of it does not see.
       Such a fetch can stop short, and the queue is then re-armed or woken
       (next row).
   * - CQ head doorbell, or completion at 255 in flight, while the queue waits
       for credit
     - The queue becomes pending and is fetched again, also when the doorbell
       or completion arrives while the queue's fetch is checking its credit.
       The queue does not hang, and other queues are served meanwhile.

6.2 Queue delete and create
---------------------------

A delete is a barrier on ``dbc_``. Packets behind it, including up to two
beats that the port register accepts before ``dbc_ready`` falls, take effect
only after it has ended. The outcomes for traffic of the deleted queue q are
given below.

.. list-table:: Delete with traffic in flight
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Outcome
   * - ``dbc_``
     - Doorbells for q after the delete are dropped until q is created again.
   * - ``hrq_``, ``hrd_``
     - A read request of q can still rise up to 4 cycles after the delete
       reaches queue state (``hwr_`` row), later only while ``hrq_ready`` is
       low ahead of it. None starts after that. The delete ends only after
       every read of q has received all of its beats, so no read of the old SQ
       is open when the delete ends.
   * - ``ftx_``
     - IUs of q can still leave for entries taken for issue before the delete
       marked the queue's tags stale, also after the delete has ended when
       ``ftx_ready`` is low. Their exchanges become orphans. The tags are
       marked only once no fetch of q is in flight, and a fetch that waits for
       a free read tag can hold the marking back by hundreds of cycles. An
       entry of q whose last beat arrives after the delete's ``dbc_`` transfer
       is issued or dropped (order free). No IU of any queue is issued during
       the context sweep.
   * - ``frx_``
     - ``frx_ready`` can stay low for the length of the sweep (several hundred
       cycles). A response on an orphan is accepted, releases its exchange and
       posts nothing.
   * - ``hwr_``
     - A completion of q that has not taken its CQ slot when the delete
       reaches queue state, 2 to 5 cycles after its ``dbc_`` transfer, or after
       the operation of a packet still waiting ahead of it, is dropped. This
       includes completions staged behind ``hwr_ready`` low. Those that took
       their slot earlier are written to the old ring, and the delete ends only
       after they have transferred on ``hwr_``. No write to the old CQ follows
       the end of the delete.
   * - ``msi_``
     - A request for vector q can still appear after the delete, from a due
       interrupt or the timer of completions counted before it. It covers
       only entries of the old ring. A timer's request rises at most
       t x 84,992 + 9 cycles after the end of the delete (21,672,969 cycles,
       25.5 ms, for t = 255) when no other request is in the way, and a
       create of q before then removes it.

A create of q that follows the delete takes effect after the delete has
ended. The new queue then starts clean at the ports. Reads start at slot 0
of the new SQ, completions at slot 0 of the new CQ with phase 1, the CSN at
0, and both coalescing thresholds are 0. No completion of a command of the
old queue reaches the new ring.

6.3 Exchanges and entry buffers
-------------------------------

The outcomes where exchanges or entry buffers are shared are given below.

.. list-table:: Exchanges and entry buffers
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Exchange released and rebound
     - The ID is reused only after its response or termination has transferred
       on ``frx_``. A response is matched to the IU last sent on its ID, so it
       must follow that IU's last beat on ``ftx_``. A second response on one ID
       would complete the command now bound to it.
   * - All 2,048 exchanges bound
     - Issue waits, with ``ftx_valid`` low, until a response releases one.
   * - IU reads and read-data writes on one entry buffer
     - The IU read wins. The read-data beat waits in the port register and
       ``hrd_ready`` can fall. No beat is lost or reordered, and the command
       latency bound holds.
   * - All 32 tags in use
     - No read request is made until there is a tag whose previous request has
       received all its beats and whose entries have all been taken for issue
       (their IUs can still wait for ``ftx_ready``).
   * - Association entry rewritten while IUs of its queues are in flight
     - IUs built before the packet keep the old port and ID, later ones take
       the new values (order free at the boundary).

6.4 Interrupts
--------------

The outcomes at ``msi_`` are given below.

.. list-table:: Interrupt cases
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - MSI-X against its host writes
     - The request for vector N transfers on ``msi_`` only after the ``hwr_``
       transfer of every completion it covers. Order beyond the ports is the
       fabric's duty.
   * - Two due interrupts of one vector
     - One request when the second falls due before the first has left the
       pending bits, otherwise two. A vector leaves the pending bits when its
       request enters the ``msi_`` port register, where at most one request
       waits ahead of it (datasheet, section 3.3). The number of requests is
       no count of completions.
   * - Coalescing settings with completions in flight
     - The new thresholds apply from the next completion counted, and the
       time threshold also from the queue's next timer visit, after the
       packet reaches the coalescer. The count and timer are kept (order free
       at the boundary). The interrupt falls due at the first visit at which
       the timer reaches the new threshold, which is the next visit if the
       timer has already reached or passed it. With t = 0 the timer raises
       nothing, and the completions already counted are covered by the next
       completion's request. A count threshold at or below the count already
       reached makes the next completion's interrupt due.

6.5 Traffic from before a reset
-------------------------------

The outcomes for transfers that straddle a reset are given below.

.. list-table:: Reset cases
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Response held on ``frx_`` across the reset
     - Accepted in cycle H+3. It posts and releases nothing. Its ID is either
       not yet handed out by the fresh-ID counter, or was handed out in the
       first cycles after the reset (IDs 0 to 3 fill the prefetch queue) with
       its context written free at that point.
   * - Response of an exchange opened before the reset
     - The FC engine drops it and finishes its aborts before it accepts the
       first command IU after the reset, holding ``ftx_ready`` low until then.
   * - Coalescing timer running at the reset
     - No request follows for completions counted before the reset.
       Completions counted after it follow section 4.4.
   * - Read data for a tag requested before the reset
     - Accepted and dropped. All such beats must transfer before the first
       read request after the reset, which comes in cycle H+1027 at the
       earliest.
   * - Beat held on ``dbc_`` across the reset
     - Accepted in cycle H+3 and taken as the first beat of a packet. The
       sender must restart at a packet boundary.
