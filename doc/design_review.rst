..
   ----------------------------------------------------------------------------
   design_review.rst : review findings on the nqe plan
   ----------------------------------------------------------------------------

==============================
Valladolid-NQE Design Review
==============================

1. Method
=========

The architecture plan was reviewed before design work started. The reviewers
had no part in the plan and were given only the block requirements and the
plan. Each looked for one class of fault (ordinary operation, limits and mode
changes, budgets) by working concrete cases through the plan step by step and
recomputing its figures. Only faults shown with a failing case were reported,
and the plan was then fixed. The revised plan went through a second review of
the same kind, which gave cases SR-1 to SR-5. The change of the coalescing
timer unit to 100 us, taken as an ECO after the release, gave cases EC-1 to
EC-5. The plan of release 1.4 (scan
chains ordered by the clock tree, the scan enable timed in shift mode and the
coalescing-time ECO applied again) gave cases RC-1 to RC-5.

2. Findings
===========

Each finding is listed below with its severity, its fix and the test or run
that covers it. Bench runs are named by their ``+test`` argument, and
``make model`` runs the message model and the RMW pipeline model. Section
numbers refer to the Valladolid-NQE Queue Engine Datasheet (the datasheet).

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 64-entry queue is rung 8 entries ahead. After a tag takes entries 0
       to 3, the next grant reads the SQ head again and fetches 0 to 3 twice,
       or the pending bit is lost and 4 to 7 are never fetched.
     - serious
     - The fetch point is the end of the queue's youngest live tag, or the SQ
       head when it has none. A queue is not granted again before the fetcher
       has reported its last grant, and a fetch that stops short of the tail
       re-arms the pending bit. The SQ head advances as tags retire in fetch
       order.
     - ``+test=refetch``, ``make model`` (message model)
   * - DR-2
     - A tag of four entries issued only once all eight beats are in. The
       entries reach ``ftx_`` 10 to 13 cycles after their own last beats.
     - serious
     - Entry k of tag t is stored in buffer k, and each entry issues as soon
       as its two beats are written, in order within the tag. IU reads win
       over read-data writes. A lone entry takes 6 cycles, so the fourth entry
       of a tag lands within 10.
     - ``+test=latency`` (``command_latency``)
   * - DR-3
     - The command IU had a 32-byte header, so the target read the opcode and
       command ID from the wrong bytes and every command failed.
     - serious
     - The IU follows FC-NVMe-2: a 24-byte header, the entry at bytes 24 to 87
       and 8 zero bytes (datasheet section 4.3).
     - ``+test=workload`` (every IU byte against the reference model)
   * - DR-4
     - Coalescing off and ``hwr_ready`` low for 12 cycles. The coalescer
       raised ``msi_valid`` about 10 cycles before the entry's host write was
       accepted, and the handler found a stale phase.
     - serious
     - A completion is counted at its ``hwr_`` transfer. The fabric must keep
       each MSI-X behind earlier host writes.
     - ``+test=coalesce``, ``+test=stress`` (every MSI-X checked under random
       ``hwr_ready`` back-pressure)
   * - DR-5
     - Contexts are not cleared at reset. Gate simulation starts them at all
       ones, two pops both read next = 2,047 and that exchange is bound twice.
     - serious
     - A fresh-ID counter hands out IDs 0 to 2,047 once after reset. Only
       released IDs are linked through the contexts, as a FIFO.
     - sign-off gatesim (all ones and random starts), ``+test=exchanges``
   * - DR-6
     - A CQ of 2 entries holds one completion. The next completion for it
       blocks staging, ``frx_ready`` falls and every other queue stops.
     - serious
     - A queue is granted only while its commands in flight fit its free CQ
       slots. The credit is reserved at fetch in an 8-bit count in the CQ
       pointer word, which also limits a queue to 255 commands.
     - ``+test=cqfull``, ``make model`` (message model)
   * - DR-7
     - Queue 9 is deleted and re-created smaller with a tag and an exchange in
       flight. The late data moves the SQ head past the new size, and the late
       response completes into the new queue.
     - serious
     - Delete marks the queue's tags stale (data dropped, no issue or head
       advance) and sweeps the contexts, turning its bound exchanges into
       orphans whose responses post nothing. The delete is a barrier on
       ``dbc_``, so a create waits for it.
     - ``+test=delete``, ``make model`` (message model)
   * - DR-8
     - A reset in mid-traffic. Registers behind closed clock gates keep their
       values, so created or bound state survives.
     - serious
     - Every clock gate enable includes the reset.
     - ``+test=reset``, sign-off gatesim
   * - DR-9
     - Read data of a tag from before a reset arrives after the tag is reused
       and issues as a new command. An old FC response completes the new
       command on its exchange ID.
     - serious
     - Data for a tag with no request outstanding is dropped, and no read is
       requested for 1,024 cycles after reset. The FC engine aborts the
       engine's open exchanges at its reset (widened by SR-4).
     - ``+test=reset`` (read data up to 800 cycles after the reset)
   * - DR-10
     - A designed trunk above tool-built local trees left gated branches 84 ps
       apart, and the SRAMs were also set 20 to 40 ps early within the same
       80 ps.
     - serious
     - Skew is split at SS into 10 ps for trunk and taps, 50 ps for the local
       trees and 20 ps for the SRAM offset (SRAMs 10 to 20 ps early). Clock
       gates sit near the taps, gated nets are listed to the tree builder,
       free branches are padded and the spread below each tap is checked
       before routing.
     - the clock report, after clock tree synthesis and after routing
   * - DR-11
     - Two completions to one queue in consecutive cycles both read the old
       coalescing count.
     - minor
     - The coalescer uses a read-modify-write pipeline with forwarding.
     - ``+test=coalesce``
   * - DR-12
     - The kit's fakeram models OR the write data into the old word, and the
       64x256 model was to copy them.
     - minor
     - A write replaces the word in every model the project simulates.
     - ``+test=workload`` (entry buffers reused over many ring wraps)
   * - DR-13
     - The staging word had no room for a CQ slot and phase assigned before
       staging.
     - minor
     - Completions are staged first and take slot and phase as they leave.
     - ``+test=stress`` (back-pressure, consecutive completions to one queue)
   * - DR-14
     - The sustained rate holds only when each tag carries four entries.
     - minor
     - The datasheet and the workload ring at least four entries per queue
       per doorbell.
     - ``+test=workload`` (``cycles_per_command``, ``cycles_per_completion``)
   * - DR-15
     - 40 or 48 tags do not fit the macro band at 53% and 2.5:1 (343 and
       387 um of band against 321 and 332 um).
     - minor
     - ``NUM_TAGS`` is 32, which the throughput (26 at least) and the entry
       buffer depth also set.
     - the first synthesis record
   * - DR-16
     - A port register strip 6 um deep would be 66 to 85% full.
     - minor
     - The strip is about 10 um deep, derived from the pin count.
     - the floorplan check script
   * - SR-1
     - Ten completions of queue 5 are staged behind ``hwr_ready`` low when it
       is deleted. The sweep finds nothing and a create is taken. The staged
       completions then take the new queue's base, tail and phase, and its
       outstanding count wraps to 255, so it never gets credit. A grant or
       issue in flight can also record after the search or sweep has passed.
     - serious
     - The delete runs four ordered steps (datasheet section 8.2): the created
       flag is cleared, grants and fetches of the queue drain before its tags
       are marked stale, issue is held and pending binds are written before
       the sweep, and a drain step waits until every completion that had reached
       the completion writer has taken its slot. Those of the deleted queue
       are dropped.
     - ``+test=delete`` (completions staged at the delete, then a create),
       ``make model``
   * - SR-2
     - A remote port fails with 255 commands open on each of eight queues. No
       response comes, the queues are deleted and 2,040 exchanges stay orphans.
       Eight exchanges are left for the engine, and issue soon stops until
       reset.
     - serious
     - The FC engine sends a termination for every exchange that it ends
       without a response. The parser releases the exchange and, if it is
       still bound, posts an error completion (datasheet section 4.4).
     - ``+test=terminate``
   * - SR-3
     - Sixteen high-class queues with full CQs are granted and re-armed in
       turn, so a low-class queue with credit starves. Leaving the bit clear
       instead hangs the queue, since nothing sets it after the CQ head
       doorbell.
     - serious
     - A queue without credit goes to a blocked set that the arbiter skips. A
       CQ head doorbell, or a completion at the 255 limit, makes it pending
       again, also when it arrives during the credit check (datasheet section
       3.1).
     - ``+test=cqfull``, ``make model`` (message model)
   * - SR-4
     - A response on exchange 5 held on ``frx_`` across a reset is accepted
       afterwards and releases 5, which the fresh-ID counter later hands out
       too. The free list then overwrites a live context. A slow abort across
       the link can also complete a new command on a reused ID.
     - serious
     - An ID that the fresh-ID counter has not yet handed out posts and
       releases nothing. The FC engine finishes its aborts and drops old
       responses before it accepts the first command IU after reset (datasheet
       section 8.1).
     - ``+test=reset``
   * - SR-5
     - The FC-NVMe-2 command header carries a 32-bit command sequence number
       per connection, thus per queue, and no unit held one. With a shared
       counter, queue 1 alternating with queue 2 gets 0, 2, 4.
     - serious
     - A 256 x 32 flip-flop register file in the IU builder holds a CSN per
       queue, cleared at create and incremented at issue (datasheet section
       6.3). Its 8,192 flops (about 2,400 um2) are counted at the first
       synthesis.
     - ``+test=workload`` (CSN of every IU), ``+test=delete`` (restart at 0),
       the first synthesis record
   * - EC-1
     - The timer ECO needs new bench checks, and a run for each takes the
       bench past twelve runs. The longer timer also breaks existing runs. A
       queue with time threshold 1 waits up to 85,001 cycles for its last
       interrupt, beyond the drains of 10,000 to 60,000 cycles and the
       watchdog's 30,000 quiet cycles, and at threshold 2 three measurements
       pass the run limit of 200,000 cycles.
     - serious
     - The checks go into existing runs. ``coalesce`` measures the window in
       cycles at time thresholds 1 and 2 and sends a settings packet while a
       timer runs, and ``delete`` and ``reset`` each run a timer across the
       delete or reset. The scoreboard keeps the latest cycle at which each
       running timer may raise its request, and the drains and the watchdog
       of every run wait past it. The run limit of ``coalesce`` grows to
       three timer units and 20,000 cycles. The bench keeps its twelve runs
       and its time limit.
     - ``+test=coalesce`` (windows at time thresholds 1 and 2, thresholds
       lowered to 2, 1 and 0 while timers run), ``+test=delete`` (request
       after the delete, none after a create behind it), ``+test=reset`` (no
       request after the reset), ``+test=workload`` and ``+test=stress``
       (drains past the last timer)
   * - EC-2
     - The ECO copies register cones into the routed netlist. A cone copied
       without the clock gate that synthesis gave its enable advances the
       register every cycle. A copied clock gate keeps its test enable tied
       low, so scan shift stops at it.
     - serious
     - The prescaler's 7 flip-flops have a synchronous reset ahead of their
       enable, which the synthesis clock gating leaves alone, so they are
       clocked by ``clk`` with the enable as logic in front of D. Synthesis of
       the coalescer gives 18 clock gates before and after the change.
     - the ECO stage and its sign-off configuration, scan shift simulation
       of the ECO database (not yet run)
   * - EC-3
     - The datasheet and the interface specification are edited in place.
       The released database, built with a timer unit of 1,024 cycles, then
       contradicts its own specification, and so does its bench.
     - minor
     - The ECO is kept as one patch of the RTL, reference model, tests and
       documents, applied to a copy of the release. The base keeps its
       documents.
     - keeping the change as a patch applied to a copy
   * - EC-4
     - The ECO's sign-off configuration reads the release's locked limits. A
       limit that the ECO changes breaks the release lock, and a limit left
       shared is not locked for the ECO.
     - minor
     - The ECO's configuration has its own limits file, locked on its own.
     - the ECO stage and its sign-off configuration
   * - EC-5
     - The final database is filled, so the prescaler's cells find no free
       site until the fill is removed. Cells placed among routed neighbours
       also move their wires, and a reroute bound that counts only the ECO's
       own nets fails.
     - serious
     - The fill is removed before the cells are placed and added again after
       the reroute. The reroute bound allows for the nets of neighbouring
       cells as well as the ECO's own.
     - the ECO stage and its sign-off configuration
   * - RC-1
     - Lockup latches between clock leaves would stop the ECO's logic stage
       and its chain trace, fail the structure check without an allowance,
       and fail the scan checks that read the placement stage's chain
       lengths.
     - serious
     - No lockup latch is used. Every link is clocked by the same edge, and
       the chain order alone keeps links in hold (clock and route document,
       section 2.6). The tree stage writes the chain list that the scan shift
       simulation, the floorplan check and the ECO read.
     - scan shift simulation and floorplan check of every final chain
       (``make signoff``, ``make eco-signoff``), structure and equivalence in
       both sign-off configurations, ``make test-eco-logic`` and
       ``make test-eco-chains``
   * - RC-2
     - A re-stitch after the tree stage's hold repair leaves its 8,381
       buffers on links that no longer exist.
     - serious
     - The tree stage re-stitches after padding and the SRAM clocks and
       before design and hold repair.
     - ``make hold-classes`` at the tree stage, at global route and on the
       final database (run R29)
   * - RC-3
     - A 340 ps bound on the latest register was already missed by the ECO'd
       hand-off (341.7 ps), and larger pads would widen the residual.
     - moderate
     - The tree and its padding are unchanged. The routed figures of the
       ECO'd block must stay within 5 ps above release 1.3's.
     - clock reports of base and ECO, the ECO's with ``--reference``
   * - RC-4
     - The ECO's fixed 2 ps hold margin would buffer base endpoints on a base
       with less hold slack, and overrun its size goals.
     - moderate
     - The ECO's hold repair takes the base's sign-off hold slack as its
       margin and buffers only the endpoints of its own cone.
     - goals and frozen checks of the ECO's sign-off configuration on the
       recovered base
   * - RC-5
     - A 3% power target (2.3 mW) exceeds what the change can move. The
       SRAMs take 58.6 of 76.8 mW, and the hold buffers draw 0.04 mW.
     - minor
     - Power must be no higher than release 1.3's, with the change given by
       group.
     - ``make power-groups`` on the sign-off runs of base and ECO
