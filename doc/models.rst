..
   ----------------------------------------------------------------------------
   models.rst : reference model, message model and pipeline model
   ----------------------------------------------------------------------------

======================================
Valladolid-NQE Models Datasheet
======================================

1. Design
=========

Three models are written from the Valladolid-NQE Queue Engine Datasheet and
the internal interface contract of the units, independently of the RTL. The
Python reference model computes what the engine sends and writes for a given
input at the transaction level, and generates the IU and completion vectors
of the testbench. The message model is a Murphi model of host, engine and FC
target that checks ownership, data, order and progress over every
interleaving of a small configuration. The pipeline model is a cycle-by-cycle
Murphi model of the queue-state read-modify-write pipeline that checks each
operation against a sequential model.

The models are run by the commands below. Run times were measured with four
threads on the 15-core development machine.

.. table:: Models

   ===============  =================================================================  ========
   Model            Command                                                            Run time
   ===============  =================================================================  ========
   Reference tests  ``python3 -m pytest -q tests/test_nqe_ref.py``                      1 s
   Vectors          ``python3 model/nqe_ref.py --vectors tests/cases/iu_vectors.hex``  1 s
   Message model    ``make -f model/Makefile messages``                                100 s
   Pipeline model   ``make -f model/Makefile rmw``                                     115 s
   ===============  =================================================================  ========

``make -f model/Makefile model`` runs both Murphi checks. It installs the
Debian package ``rumur`` when the command is missing, generates C into
``build/model``, compiles it with ``cc -O2 -mcx16`` and fails when a check
fails. The same makefile has a ``vectors`` target.

2. Reference model
==================

2.1 Scope
---------

The model holds the created queues with their pointer words, the CSN table,
the association table, the arbiter sets, the 32 tags, the exchange contexts
with the fresh-ID counter and free FIFO, the coalescing state and the MSI-X
pending set. Each call is one transaction: a doorbell or configuration
packet, a grant with its fetch and report, the arrival of an entry, the issue
of one IU, a response, the CQ slot and host write of a completion, a walker
round (with timer visits in one round of 83) or one timer visit, and an
MSI-X request. Tags retire in fetch order per queue as soon as all their
entries are issued, and the SQ head moves to the end of the tag, wrapped at
the queue size.

Cycle timing, back-pressure and the port registers are not modelled. The host
write is counted by the coalescer when the slot is taken, and the grant,
fetch and report of a queue are one step, so a wake can never meet a grant in
flight. The interrupt window of a time threshold is given in cycles by a
function of the model, as the datasheet derives it in section 3.3.

2.2 Tests
---------

The tests check the model against cases worked by hand from the datasheet.
They run in under a second.

.. table:: Reference model tests

   =====================================  ==============================================================
   Test                                   Case
   =====================================  ==============================================================
   test_iu_header_bytes                   the 24 header bytes of two IUs typed in, flags and CSN 1
   test_iu_entry_and_trailer              entry bytes in beats 0 to 2, eight trailing zero bytes
   test_admin_queue_category              category 01h and queue byte 0 for queue 0
   test_csn_per_queue                     CSN counts per queue, exchange IDs count over both
   test_csn_restarts_after_recreate       CSN 0 after a delete and create
   test_credit_limit_blocks_and_wakes     3 of 6 entries fetched with a CQ of 4, blocked, woken by head
   test_fetch_stops_at_ring_end           fetch stops at the ring end, the rest follows from slot 0
   test_sq_doorbell_beyond_size_dropped   tail equal to the size is dropped
   test_completion_entry_bytes            the 16 entry bytes of an ERSP completion typed in
   test_termination_and_zero_response     status 370h for terminations, zero for 12-byte responses
   test_phase_inverts_at_ring_end         slots 0, 1, 2, 0 with phases 1, 1, 1, 0 in a CQ of 3
   test_host_write_lanes                  upper 16 lanes and strobes for address bit 4 set
   test_completion_on_deleted_queue       no completion, exchange freed
   test_unissued_exchange_ignored         response on an ID never handed out
   test_free_fifo_order_after_fresh_ids   freed ID reused once the fresh IDs are spent
   test_count_threshold                   interrupt at count threshold plus one
   test_time_threshold_uses_last_ie       timer interrupt raised only if the last completion had ie
   test_timer_unit                        84,992 cycles, within 0.1% of 100 us at 850 MHz
   test_time_threshold_window             windows in cycles at time thresholds 0, 1, 2 and 255
   test_timer_advances_once_in_83_rounds  a timer visit in one walker round of every 83
   test_settings_keep_running_timer       threshold lowered while a timer runs, then set to 0
   test_timer_across_delete_and_create    timer interrupt after a delete, none after a create
   test_reset_clears_timers               no timer interrupt after a reset, prescaler at 0
   test_vector_file                       comment lines, word count and a header beat of the file
   =====================================  ==============================================================

2.3 Vector file
---------------

The vector file holds 256-bit words, one per line as 64 hexadecimal digits,
after three comment lines that name the generator. Byte i of an entry, IU or
response is carried on bits 8i+7 to 8i of its word. For N entries the words
are placed as follows.

.. table:: Vector words

   ===================  ============================================================================
   Words                Content
   ===================  ============================================================================
   0                    setup: [7:0] queue, [15:8] N, [20:16] association index, [25:24] FC port,
                        [79:32] association ID, [91:80] SQ size - 1, [107:96] CQ size - 1
   1+2i, 2+2i           submission entry i, bytes 0 to 31 and 32 to 63
   2N+1+3i .. 2N+3+3i   expected command IU of entry i, beats 0 to 2, CSN i
   5N+1+i               response data beat of entry i (``frx_data``)
   6N+1+i               [127:0] expected completion entry i, [133:128] its ``frx_bytes``
   ===================  ============================================================================

The committed file uses the values below. The SQ base is
0000_0001_0000_0000h and the CQ base is 0000_0002_0000_0000h.

.. table:: Vector setup

   ==================  =================
   Field               Value
   ==================  =================
   Queue               A7h (167)
   Entries             32
   Association index   19
   FC port             2
   Association ID      9C3A_5E71_0B24h
   SQ size             64
   CQ size             48
   ==================  =================

The opcodes cycle through reads, writes and commands without data, including
opcode 83h with both direction bits set. The data lengths have four distinct
bytes where they are not zero. The responses mix 12-byte good responses,
ERSP responses with non-zero DW0, DW1 and error status, and terminations with
``frx_bytes`` 0, 24 and 63. ERSP responses of odd index have the phase bit of
their status set, which must not reach the completion.

The generator issues each entry as soon as it arrives, on exchange i with
CSN i. The testbench gets the same order only if no two entries wait for
issue at the same time, because tags are served round robin. Read data must
therefore be spaced so that one entry is issued before the next is ready. All
completions carry phase 1 and SQ head 32.

3. Message model
================

3.1 Structure
-------------

The host submits commands, consumes completions and rings both doorbells,
and can delete and create queue 1. The engine is split into its units, each
step of a unit being one rule: decoder with the delete sequence, queue state,
arbiter with pending, blocked and woke bits, fetcher with its tags, IU
builder with the exchange binder, IU parser, completion writer and
coalescer. The FC target answers each command IU at any later time. Every
message that a state does not expect is an assertion. The configuration is
given below.

.. table:: Message model configuration

   ==============================  =====================================================
   Item                            Size
   ==============================  =====================================================
   Queues                          2, SQ and CQ of 3 entries each
   Read tags, exchanges            2, 2
   Commands in flight per queue    2 (the 255 limit scaled down)
   Commands submitted              3 in all, command IDs unique per queue
   Deletes                         1, of queue 1, followed by a create
   Doorbell channel                2 packets
   Completions ahead of the slot   2 (parser output and staging)
   Host write, MSI-X               1 output register each
   ==============================  =====================================================

3.2 Properties
--------------

The properties are checked as below. The liveness property requires that
from every reachable state a state can be reached in which every submitted
command has completed and no delete is in progress.

.. table:: Message model properties

   =========  ==============================================================================
   Group      Check
   =========  ==============================================================================
   Ownership  an SQ slot is read only between the SQ head that the host has seen and its
              tail, and never after the delete of its queue has ended
   Ownership  a CQ slot is written only after the host has released it by a CQ head
              doorbell, and never after the delete of its queue has ended
   Ownership  an exchange is bound only when free, and a command IU never reaches an
              exchange that is open at the target
   Data       each completion names an open command of its queue and of the current
              incarnation of the queue, its SQ head lies between the head seen and the tail
   Data       CSNs arrive at the target without gaps, per queue and incarnation
   Order      completions fill consecutive CQ slots with the expected phase
   Order      an MSI-X arrives only after a completion of the same queue incarnation
   Liveness   every command completes, with lost responses, CQs without credit and a
              delete with commands in flight
   =========  ==============================================================================

3.3 Results
-----------

The check explores 7,880,012 states of 334 bits with 36,241,315 rules fired
and finds no error in about 100 s.

Queue 0 starts with all pointers at slot 2, as if two commands had passed, so
that both of its rings wrap within the command budget. With a budget of two
commands the check explores 198,688 states, so each command added multiplies
the count by about 40.

3.4 Decisions and omissions
---------------------------

Every queue-state operation, the issue of an entry with its bind, the
parser's context read and release with the completion that follows, and the
binder sweep are single steps. For the parser step the design relies on
timing. A response whose context was read before the sweep reaches the
completion writer within two cycles, while the sweep holds the context banks
for hundreds of cycles before the drain step counts the completions.

A command IU goes straight to the target and a response straight to the
parser. A termination by the FC engine is the same message as a response
with another status, so a lost response is covered as a late one. The status
itself, the IU bytes, the association table and the FC port are left to the
reference model.

Coalescing thresholds stay at their create values of 0, so each host write
makes an interrupt due. The walker, the thresholds and the timer are left
out. The arbiter picks any pending queue that is not blocked, which covers
the class order and round robin.

An MSI-X for completions written before a delete can reach the host after
the delete, even after the re-create. The host takes it as spurious, since
it covers no entry of the new incarnation. The datasheet, section 2.5, should
say that such a request can follow the end of a delete.

With 2 commands in flight and a CQ of 3 entries the credit limit is reached
before the in-flight limit. A separate run with a limit of 1 explores
3,922,042 states without error in 46 s, and finds no error either when the
wake after a completion at the limit is removed. The host's next CQ head
doorbell wakes the queue as well, so that wake only shortens the time the
queue stays blocked.

Reset is left out.

4. Pipeline model
=================

4.1 Structure
-------------

The model holds the base, SQ pointer and CQ pointer SRAMs of two queues, the
created flags and the two stages of the pipeline. An operation is read on
an even cycle, captured on the odd cycle, computed on the next even cycle
with the words written by the operation ahead of it when both name one
queue, and written back on the odd cycle after. Each rule runs one even and
one odd cycle. In each even cycle any client may start any operation on
either queue, or none starts. This covers every priority order and every
request timing, since a waiting request does not touch the pipeline. A
delete clears the created flag in the cycle it is accepted.

The words are reduced to the fields below.

.. table:: Pipeline model words

   ==========  ===========================================================  ======
   SRAM        Fields                                                       Values
   ==========  ===========================================================  ======
   Base        one bit, written 0 by a create, returned by fetch and slot   0, 1
   SQ pointer  tail, head                                                   0, 1
   CQ pointer  tail, head, phase, outstanding count                         0, 1
   ==========  ===========================================================  ======

SQ and CQ sizes are 2 and the in-flight limit is 1, with the outstanding
count wrapping at 2. Operand values reach the ring size only for fetch
points, and the head advance wraps like the fetch point. The words of a
queue are dropped from the state once it is deleted and no operation on it
is left in the pipeline, so an operation that reads a stale word after a
create stops the checker with an undefined read.

4.2 Properties
--------------

Each operation is applied to a sequential reference in the cycle it
computes, which is the order of acceptance. Its result (taken, start,
count, outcome, slot, phase, SQ head, wake) must equal the reference result.
Between cycle pairs the SRAM words of every created queue must equal the
reference words, and the created flags must equal the reference except for a
delete still in the pipeline. Two slot operations in consecutive op slots on
one queue must return consecutive CQ slots. Each SRAM port records its access
in every cycle, and a second access in one cycle is an error.

4.3 Results
-----------

The check uses symmetry reduction over the two queues. It explores
2,345,915 states of 124 bits with 63,339,705 rules fired and finds no error
in about 110 s.

4.4 Decisions and omissions
---------------------------

The created flag is set in the compute cycle of a create, and a delete
accepted in the same cycle wins. Section 6.4 shows the fault when the flag
is set at write-back.

The base word is forwarded like the other two. Starting no operation while a
create is in the pipeline is also correct, as the base word changes only at
a create, and that is what the queue-state unit does. The model does not
cover that variant.

The pulses to the arbiter (pending and wake), the fixed response latency and
the field widths of the real words are left out.

5. Seeded faults
================

Each fault below was put into a copy of a model to show that the checks
fire. Every one was reported.

.. table:: Seeded faults

   ========  ============================================  =====================================
   Model     Fault                                         Report
   ========  ============================================  =====================================
   Message   a blocked outcome ignores the woke bit        liveness violated
   Message   a CQ head doorbell does not wake the queue    liveness violated
   Message   the delete sweep leaves exchanges bound       outstanding count below zero
   Message   the CQ phase does not invert at the ring end  wrong phase tag
   Pipeline  the base word is not forwarded                undefined read of the base word
   Pipeline  the CQ word is not forwarded                  SRAM words differ from the reference
   Pipeline  forwarding ignores the queue number           result differs from the reference
   ========  ============================================  =====================================

6. Counterexamples
==================

The models found the four faults below. The first two are in the
specification and the last two in the interface contract. Each model now
carries the fix proposed here and passes with it. The steps can be turned
into directed tests.

6.1 SQ read after the delete has ended
--------------------------------------

The fetcher marks the tags of a deleted queue stale without waiting for
their read data. The delete can end, and the host can reuse the SQ memory,
while a host read of the queue is still open. The data is dropped, but the
read itself touches memory that the host owns again.

Steps:

1. Create queue 1 with SQ and CQ of 3 entries.
2. Place entries in SQ slots 0 and 1 and ring SQ tail 2.
3. Hold back the read data of the read request that follows.
4. Send a delete of queue 1 and wait until ``dbc_ready`` is high again.
5. Return the read data. The read was served after the delete ended. With
   the change below, ``dbc_ready`` stays low until the data has returned.

Proposed change to the datasheet, section 8.2, step 2: the fetcher waits until no fetch of
the queue is in flight and every live tag of the queue has received all its
read data, and then marks the queue's live tags stale. A delete then lasts
at most one host read latency longer.

6.2 CQ write after the delete has ended
---------------------------------------

The completion writer ends its drain step once the drained completions have
taken their slots. An entry already built for the queue can still sit in the
``hwr_`` output or port register, and is written to the CQ after the delete
has ended, or into the ring of a new queue created on the same memory.

Steps:

1. Create queue 1, issue one command and return its response.
2. Hold ``hwr_ready`` low so that the completion entry waits at the port.
3. Send a delete of queue 1 and wait until ``dbc_ready`` is high again.
4. Raise ``hwr_ready``. The entry is written to the CQ of the deleted queue.
   With the change below, ``dbc_ready`` stays low until the entry has been
   written.

Proposed change to the datasheet, section 8.2, step 4: the completion writer waits until
every completion that had reached it has taken its slot and, for those of
the deleted queue, until their host write has transferred on ``hwr_``.

6.3 SQ head equal to the queue size
-----------------------------------

A tag that ends at the ring end has its end equal to the SQ size. The
interface contract writes the head advance value into the SQ head unchanged
and wraps only the fetch point. The next completion then reports an SQ head
equal to the size.

Steps:

1. Create a queue with an SQ of 3 entries and complete two commands, so
   that its SQ head and tail stand at 2.
2. Place an entry in slot 2 and ring SQ tail 0.
3. Return the response once the entry has been issued and its tag retired.
4. The completion must carry SQ head 0. With the contract as written it
   carries 3.

Proposed change to the contract for queue state: a head advance value at or
above the SQ size is reduced by the size before it is written, as the fetch
point is. The datasheet, section 3.1, should say that the SQ head moves to
the end of the tag modulo the queue size.

6.4 Create and delete in consecutive op slots
---------------------------------------------

If a create sets its created flag at write-back, a delete of the same queue
accepted in the next op slot clears the flag one cycle before the create
sets it. The queue is left created after the delete, and the operations that
follow are served on it.

Steps:

1. Delete queue 1.
2. Send a create of queue 1, then a delete of queue 1 in the next op slot.
3. Send an SQ tail doorbell for queue 1. It is taken although the queue is
   deleted.

Proposed change to the contract for queue state: a create sets the created
flag in its compute cycle, and a delete accepted in that cycle clears it. A
decoder that holds a create until its write-back, so that no operation
starts behind it, avoids the case too.

7. Regenerating the vectors
===========================

The vector file is committed with its generator and must be regenerated
whenever the reference model changes. From the top of the repository, run
``python3 model/nqe_ref.py --vectors tests/cases/iu_vectors.hex`` and
commit the file together with the model.
