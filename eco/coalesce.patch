diff --git a/doc/design_review.rst b/doc/design_review.rst
index ef77c54..73f0bb0 100644
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -16,7 +16,9 @@ plan. Each looked for one class of fault (ordinary operation, limits and mode
 changes, budgets) by working concrete cases through the plan step by step and
 recomputing its figures. Only faults shown with a failing case were reported,
 and the plan was then fixed. The revised plan went through a second review of
-the same kind, which gave cases SR-1 to SR-5.
+the same kind, which gave cases SR-1 to SR-5. The change of the coalescing
+timer unit to 100 us, taken as an ECO after the release, gave cases EC-1 to
+EC-5.
 
 2. Findings
 ===========
@@ -216,3 +218,62 @@ numbers refer to the Valladolid-NQE Queue Engine Datasheet (the datasheet).
        synthesis.
      - ``+test=workload`` (CSN of every IU), ``+test=delete`` (restart at 0),
        the first synthesis record
+   * - EC-1
+     - The timer ECO needs new bench checks, and a run for each takes the
+       bench past twelve runs. The longer timer also breaks existing runs. A
+       queue with time threshold 1 waits up to 85,001 cycles for its last
+       interrupt, beyond the drains of 10,000 to 60,000 cycles and the
+       watchdog's 30,000 quiet cycles, and at threshold 2 three measurements
+       pass the run limit of 200,000 cycles.
+     - serious
+     - The checks go into existing runs. ``coalesce`` measures the window in
+       cycles at time thresholds 1 and 2 and sends a settings packet while a
+       timer runs, and ``delete`` and ``reset`` each run a timer across the
+       delete or reset. The scoreboard keeps the latest cycle at which each
+       running timer may raise its request, and the drains and the watchdog
+       of every run wait past it. The run limit of ``coalesce`` grows to
+       three timer units and 20,000 cycles. The bench keeps its twelve runs
+       and its time limit.
+     - ``+test=coalesce`` (windows at time thresholds 1 and 2, thresholds
+       lowered to 2, 1 and 0 while timers run), ``+test=delete`` (request
+       after the delete, none after a create behind it), ``+test=reset`` (no
+       request after the reset), ``+test=workload`` and ``+test=stress``
+       (drains past the last timer)
+   * - EC-2
+     - The ECO copies register cones into the routed netlist. A cone copied
+       without the clock gate that synthesis gave its enable advances the
+       register every cycle. A copied clock gate keeps its test enable tied
+       low, so scan shift stops at it.
+     - serious
+     - The prescaler's 7 flip-flops have a synchronous reset ahead of their
+       enable, which the synthesis clock gating leaves alone, so they are
+       clocked by ``clk`` with the enable as logic in front of D. Synthesis of
+       the coalescer gives 18 clock gates before and after the change.
+     - the ECO stage and its sign-off configuration, scan shift simulation
+       of the ECO database (not yet run)
+   * - EC-3
+     - The datasheet and the interface specification are edited in place.
+       The released database, built with a timer unit of 1,024 cycles, then
+       contradicts its own specification, and so does its bench.
+     - minor
+     - The ECO is kept as one patch of the RTL, reference model, tests and
+       documents, applied to a copy of the release. The base keeps its
+       documents.
+     - keeping the change as a patch applied to a copy
+   * - EC-4
+     - The ECO's sign-off configuration reads the release's locked limits. A
+       limit that the ECO changes breaks the release lock, and a limit left
+       shared is not locked for the ECO.
+     - minor
+     - The ECO's configuration has its own limits file, locked on its own.
+     - the ECO stage and its sign-off configuration
+   * - EC-5
+     - The final database is filled, so the prescaler's cells find no free
+       site until the fill is removed. Cells placed among routed neighbours
+       also move their wires, and a reroute bound that counts only the ECO's
+       own nets fails.
+     - serious
+     - The fill is removed before the cells are placed and added again after
+       the reroute. The reroute bound allows for the nets of neighbouring
+       cells as well as the ECO's own.
+     - the ECO stage and its sign-off configuration
diff --git a/doc/interface.rst b/doc/interface.rst
index 7cb0aa3..c10dad1 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -303,8 +303,8 @@ These rules hold at the ports for each created queue.
 
 A completion is counted when its ``hwr_`` transfer takes place. The count
 threshold c and the time threshold t come from the coalescing settings packet
-and are both 0 after a create. The request for vector N follows the rule
-below.
+and are both 0 after a create. The time threshold counts in units of 84,992
+cycles (100 us). The request for vector N follows the rule below.
 
 .. table:: Interrupt requests
 
@@ -313,10 +313,18 @@ below.
    ==========  =================================================================
    t = 0       after each completion of queue N
    t > 0       at the (c + 1)-th completion counted since the last due interrupt,
-               or at the t-th pass of the walker after the first of them, which
-               is (t - 1) x 1,024 to t x 1,024 cycles after it, whichever is first
+               or at the t-th timer visit after the first of them, whichever is
+               first
    ==========  =================================================================
 
+A queue's timer visits are 84,992 cycles apart, at a phase that no completion
+sets. ``msi_valid`` therefore rises (t - 1) x 84,992 + 9 to t x 84,992 + 9
+cycles after the ``hwr_`` transfer of the completion that starts the timer
+(9 to 85,001 cycles for t = 1), and 7 to 11 cycles after the transfer of a
+completion that makes the interrupt due. The windows hold while no other
+completion, settings packet or request is in the way. The datasheet, section
+3.3, derives them.
+
 A request is made only while the queue's interrupt enable, set at its create,
 is 1. For each completion of such a queue, a request for its vector
 transfers on ``msi_`` after the completion's ``hwr_`` transfer, unless a
@@ -436,7 +444,10 @@ given below.
    * - ``msi_``
      - A request for vector q can still appear after the delete, from a due
        interrupt or the timer of completions counted before it. It covers
-       only entries of the old ring.
+       only entries of the old ring. A timer's request rises at most
+       t x 84,992 + 9 cycles after the end of the delete (21,672,969 cycles,
+       25.5 ms, for t = 255) when no other request is in the way, and a
+       create of q before then removes it.
 
 A create of q that follows the delete takes effect after the delete has
 ended. The new queue then starts clean at the ports. Reads start at slot 0
@@ -493,9 +504,13 @@ The outcomes at ``msi_`` are given below.
        pending bits. Otherwise two. The number of requests is no count of
        completions.
    * - Coalescing settings with completions in flight
-     - The new thresholds apply from the next completion counted after the
+     - The new thresholds apply from the next completion counted, and the
+       time threshold also from the queue's next timer visit, after the
        packet reaches the coalescer. The count and timer are kept (order free
-       at the boundary).
+       at the boundary). The interrupt falls due at the first visit at which
+       the timer reaches the new threshold, which is the next visit if the
+       timer has already reached or passed it. With t = 0 the timer raises nothing, and the completions
+       already counted are covered by the next completion's request.
 
 6.5 Traffic from before a reset
 -------------------------------
@@ -516,6 +531,9 @@ The outcomes for transfers that straddle a reset are given below.
    * - Response of an exchange opened before the reset
      - The FC engine drops it and finishes its aborts before it accepts the
        first command IU after the reset, holding ``ftx_ready`` low until then.
+   * - Coalescing timer running at the reset
+     - No request follows for completions counted before the reset.
+       Completions counted after it follow section 4.4.
    * - Read data for a tag requested before the reset
      - Accepted and dropped. All such beats must transfer before the first
        read request after the reset, which comes in cycle H+1027 at the
diff --git a/doc/models.rst b/doc/models.rst
index 6e798cb..0889aa6 100644
--- a/doc/models.rst
+++ b/doc/models.rst
@@ -51,14 +51,16 @@ with the fresh-ID counter and free FIFO, the coalescing state and the MSI-X
 pending set. Each call is one transaction: a doorbell or configuration
 packet, a grant with its fetch and report, the arrival of an entry, the issue
 of one IU, a response, the CQ slot and host write of a completion, a walker
-visit and an MSI-X request. Tags retire in fetch order per queue as soon as
-all their entries are issued, and the SQ head moves to the end of the tag,
-wrapped at the queue size.
+round (with timer visits in one round of 83) or one timer visit, and an
+MSI-X request. Tags retire in fetch order per queue as soon as all their
+entries are issued, and the SQ head moves to the end of the tag, wrapped at
+the queue size.
 
 Cycle timing, back-pressure and the port registers are not modelled. The host
 write is counted by the coalescer when the slot is taken, and the grant,
 fetch and report of a queue are one step, so a wake can never meet a grant in
-flight.
+flight. The interrupt window of a time threshold is given in cycles by a
+function of the model, as the datasheet derives it in section 3.3.
 
 2.2 Tests
 ---------
@@ -88,6 +90,12 @@ They run in under a second.
    test_free_fifo_order_after_fresh_ids   freed ID reused once the fresh IDs are spent
    test_count_threshold                   interrupt at count threshold plus one
    test_time_threshold_uses_last_ie       timer interrupt raised only if the last completion had ie
+   test_timer_unit                        84,992 cycles, within 0.1% of 100 us at 850 MHz
+   test_time_threshold_window             windows in cycles at time thresholds 0, 1, 2 and 255
+   test_timer_advances_once_in_83_rounds  a timer visit in one walker round of every 83
+   test_settings_keep_running_timer       threshold lowered while a timer runs, then set to 0
+   test_timer_across_delete_and_create    timer interrupt after a delete, none after a create
+   test_reset_clears_timers               no timer interrupt after a reset, prescaler at 0
    test_vector_file                       comment lines, word count and a header beat of the file
    =====================================  ==============================================================
 
diff --git a/doc/spec.rst b/doc/spec.rst
index 1f5aabd..50d080b 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -207,12 +207,52 @@ slots less the outstanding count.
 The coalescer counts each completion when its ``hwr_`` transfer takes place.
 When the queue's count reaches its count threshold plus one, or the time
 threshold is 0, an interrupt is due. A walker visits every queue once every
-1,024 cycles and advances the timer of each queue with a non-zero count; when
-the timer reaches a non-zero time threshold an interrupt is due. A due
-interrupt clears the count and the timer. It is raised on ``msi_`` only if the
-queue's interrupt enable is set. Due interrupts of different vectors are
-raised in round robin order of the vector, and two due interrupts of one
-vector that are not yet raised give one request.
+1,024 cycles. A prescaler shared by all queues marks one walker round in
+every 83, and in that round the walker advances the timer of each queue with
+a non-zero count. The timer unit is thus 84,992 cycles, which is 100 us at
+850 MHz less 0.01%, the unit that the NVM Express Base Specification gives
+the aggregation time (section "Interrupt Coalescing"). When the timer reaches
+a non-zero time threshold, an interrupt is due. A due interrupt clears the
+count and the timer. It is raised on ``msi_`` only if the queue's interrupt
+enable is set. Due interrupts of different vectors are raised in round robin
+order of the vector, and two due interrupts of one vector that are not yet
+raised give one request.
+
+The prescaler runs from reset and is not aligned to any completion, so the
+completion that starts a timer can fall anywhere in a timer unit. Later
+completions do not restart it. For a time threshold T of 1 or more,
+``msi_valid`` rises between (T - 1) x 84,992 + 9 and T x 84,992 + 9 cycles
+after the cycle of that completion's ``hwr_`` transfer. An interrupt that
+falls due at a completion rises 7 to 11 cycles after its transfer. The
+offsets come from the wait for the completion's pipeline slot, the walker's
+read slot, the MSI-X scan and the ``msi_`` port register. Both windows hold
+with the interrupt enable set, no count threshold reached and no other
+operation in the coalescer or request on ``msi_``. The window for some
+thresholds is given below.
+
+.. table:: Interrupt window
+
+   ==============  =====================  ======================
+   Time threshold  Earliest (cycles)      Latest (cycles)
+   ==============  =====================  ======================
+   0               7                      11
+   1               9                      85,001
+   2               85,001                 169,993
+   T               (T - 1) x 84,992 + 9   T x 84,992 + 9
+   255             21,587,977             21,672,969 (25.5 ms)
+   ==============  =====================  ======================
+
+A settings packet writes both thresholds, keeps the count and the timer and
+leaves the prescaler alone. The interrupt then falls due at the first timer
+visit at which the timer reaches the new time threshold, which is the next
+visit if the timer has already reached or passed it. A time threshold of 0 raises nothing from
+the timer, and completions already counted are covered by the interrupt of
+the next completion. A queue delete does not reach the coalescer, so a
+running timer still raises its interrupt after the delete, within the window
+above. A create of the queue clears the count, the timer and a due interrupt
+that is not yet raised. A reset clears the prescaler and every due interrupt
+that is not yet raised, and the first walker round after it is a timer
+round. No completion counted before the reset raises an interrupt after it.
 
 4. Entry and IU formats
 =======================
@@ -321,7 +361,7 @@ type, is dropped whole.
                                         25 interrupt enable, 30:26 association index
                                         (beat 1: SQ base address, beat 2: CQ base address)
    3     queue delete            1      none
-   4     coalescing settings     1      7:0 count threshold, 15:8 time threshold (units of 1,024 cycles)
+   4     coalescing settings     1      7:0 count threshold, 15:8 time threshold (units of 84,992 cycles)
    5     association entry       1      56:52 association index, 49:48 FC port, 47:0 association ID
    ====  ======================  =====  ===============================================================
 
@@ -643,14 +683,18 @@ figures.
    ==================  ====================================================================
    workload            sustained traffic, FIGURE cycles_per_command, cycles_per_completion
    latency             FIGURE command_latency and completion_latency, per entry, no contention
-   reset               reset alone in mid-traffic, access in the first cycle after it
-   delete              delete and re-create in mid-traffic, late data and responses
+   reset               reset alone in mid-traffic, access in the first cycle after it,
+                       no MSI-X after it from a timer running across it
+   delete              delete and re-create in mid-traffic, late data and responses, the
+                       MSI-X of a timer running across the delete
    refetch             tails rung 1, 5 and 8 ahead, no entry fetched twice or missed
    exchanges           all 2,048 exchanges bound, released out of order and bound again
    cqfull              a CQ never drained, blocked high-class queues beside a low-class one,
                        a queue blocked on credit woken by its own CQ head doorbell, not a neighbour's
    terminate           every open exchange terminated by the FC engine
-   coalesce            count and time thresholds, MSI-X after its host writes
+   coalesce            count and time thresholds, MSI-X after its host writes, the
+                       interrupt window in cycles at time thresholds 1 and 2, a settings
+                       packet while a timer runs
    vectors             the reference model's IU and completion vectors
    stress              random mix with back-pressure on every output
    models              one case for each counterexample of the protocol models
@@ -665,6 +709,12 @@ and documents may change after it. From freeze on, an RTL change needs a
 reason from a report, a review or a failing test, and its commit names that
 reason.
 
+One change is taken after freeze as an ECO on the routed database: the timer
+prescaler of section 3.3, which sets the time threshold unit to 100 us. It
+adds 7 flip-flops with a synchronous reset and about 35 logic cells to the
+coalescer and no clock gate. The coalescing SRAM word and every existing
+register are unchanged.
+
 The floorplan frozen with it has the outline below, as the floorplan stage
 of run R12 made it (build/flow/2_floorplan.json and the placed DEF).
 
diff --git a/model/nqe_ref.py b/model/nqe_ref.py
index da1c1a4..cad7093 100644
--- a/model/nqe_ref.py
+++ b/model/nqe_ref.py
@@ -24,6 +24,16 @@ PACKET_BEATS = {SQ_TAIL: 1, CQ_HEAD: 1, CREATE: 3, DELETE: 1, COALESCING: 1, ASS
 # SCT 3h, SC 70h (host pathing error)
 STATUS_TERMINATED = 0x370
 
+# Timers advance in one walker round of every 83, a unit of 84,992 cycles
+# (100 us at 850 MHz less 0.01%). The pipeline, the MSI-X scan and the port
+# register add 9 cycles to both ends of a timer's window, and 7 to 11 cycles
+# to an interrupt that falls due at its completion.
+ROUND_CYCLES = 4 * QUEUES
+TIMER_ROUNDS = 83
+TIMER_UNIT = TIMER_ROUNDS * ROUND_CYCLES
+WINDOW_OFFSET = 9
+DUE_WINDOW = (7, 11)
+
 VECTOR_SQ_BASE = 0x0000_0001_0000_0000
 VECTOR_CQ_BASE = 0x0000_0002_0000_0000
 
@@ -208,6 +218,7 @@ class Engine:
         self.contexts = {}
         self.msi_pending = set()
         self.last_msi = QUEUES - 1
+        self.prescaler = 0
 
     # ------------------------------------------------------------------------
     # Decoder
@@ -460,17 +471,33 @@ class Engine:
             if ie:
                 self.msi_pending.add(queue)
 
+    def walker_round(self):
+        """One walker round of 1,024 cycles. Timers advance in one round of 83."""
+        if self.prescaler == 0:
+            for queue in range(QUEUES):
+                self.walker(queue)
+        self.prescaler = (self.prescaler + 1) % TIMER_ROUNDS
+
     def walker(self, queue):
-        """One walker visit (every 1,024 cycles per queue)."""
+        """One timer visit of a queue, once every 84,992 cycles."""
         coal = self.coalescing[queue]
         if coal.count == 0:
             return
-        coal.timer += 1
+        coal.timer = (coal.timer + 1) & 0xFF
         if coal.time_threshold and coal.timer >= coal.time_threshold:
             coal.count = coal.timer = 0
             if coal.ie_last:
                 self.msi_pending.add(queue)
 
+    @staticmethod
+    def interrupt_window(time_threshold):
+        """Earliest and latest cycle of the msi_valid rise after the hwr_
+        transfer of the completion that starts the timer, with no other traffic."""
+        if time_threshold == 0:
+            return DUE_WINDOW
+        return ((time_threshold - 1) * TIMER_UNIT + WINDOW_OFFSET,
+                time_threshold * TIMER_UNIT + WINDOW_OFFSET)
+
     def msi(self):
         """Next MSI-X vector in round-robin order, or None."""
         if not self.msi_pending:
diff --git a/rtl/nqe_coalescer.sv b/rtl/nqe_coalescer.sv
index 3533a6f..aa365ed 100644
--- a/rtl/nqe_coalescer.sv
+++ b/rtl/nqe_coalescer.sv
@@ -111,6 +111,28 @@ module nqe_coalescer (
       end
    end
 
+   // ==========================================================================
+   // Timer prescaler
+   // ==========================================================================
+
+   // Timers advance in one walker round of every 83, a unit of 84,992 cycles
+   // (100 us at 850 MHz less 0.01%). The prescaler steps in the cycle that
+   // computes the visit of queue 255, which keeps one value for every visit
+   // of a round.
+   localparam logic [6:0] TIMER_ROUNDS = 7'd83;
+
+   logic [6:0] prescaler;
+   logic       timer_round;
+
+   assign timer_round = prescaler == '0;
+
+   always_ff @(posedge clk) begin
+      if (rst)
+         prescaler <= '0;
+      else if (phase == 2'd2 && walk_queue == 8'd0)
+         prescaler <= prescaler == TIMER_ROUNDS - 7'd1 ? '0 : prescaler + 7'd1;
+   end
+
    // ==========================================================================
    // Read-modify-write pipeline
    // ==========================================================================
@@ -219,7 +241,7 @@ module nqe_coalescer (
                word_next[31:16] = '0;
          end
          default: begin
-            write              = count != '0;
+            write              = count != '0 && timer_round;
             due                = write && time_threshold != '0 && timer_plus >= time_threshold;
             raise              = due && ie_last[calc_queue];
             if (write)
diff --git a/tb/nqe_tb.sv b/tb/nqe_tb.sv
index a4d3452..9b7d5d0 100644
--- a/tb/nqe_tb.sv
+++ b/tb/nqe_tb.sv
@@ -476,15 +476,14 @@ module nqe_tb;
          return $sformatf("%0d exchanges unanswered", u_fc.open_count);
       if (u_host.pending_reads() != 0)
          return $sformatf("%0d host reads unanswered", u_host.pending_reads());
-      if (u_score.uncovered_vector() >= 0)
-         return $sformatf("vector %0d has completions written after its last MSI-X",
-                          u_score.uncovered_vector());
       return "";
    endfunction
 
-   task automatic drain(int limit);
+   // With interrupts low the drain does not wait for the requests of running timers
+   task automatic drain(int limit, logic interrupts = 1'b1);
       longint deadline;
       string  why;
+      int     vector;
       fc_hold      = 1'b0;
       fc_pause     = 1'b0;
       fc_terminate = 1'b0;
@@ -493,15 +492,55 @@ module nqe_tb;
          stalled[active[i]] = 1'b0;
       deadline = cycle + limit;
       forever begin
-         why = not_drained();
-         if (why == "")
+         why    = not_drained();
+         vector = why == "" && interrupts ? u_score.uncovered_vector() : -1;
+         if (why == "" && vector < 0)
             break;
+
+         // Only requests are left. A running timer moves the deadline past its
+         // latest window, and the full check waits for the vector's request.
+         if (vector >= 0) begin
+            why = $sformatf("vector %0d has completions written after its last MSI-X", vector);
+            if (u_score.timer_deadline() + limit > deadline)
+               deadline = u_score.timer_deadline() + limit;
+            while (u_score.uncovered(vector) && cycle <= deadline)
+               tick(1);
+         end
+         else begin
+            tick(1);
+         end
          if (cycle > deadline)
             fail($sformatf("not drained after %0d cycles: %s", limit, why));
+      end
+   endtask
+
+   task automatic wait_until(longint when);
+      while (cycle < when)
+         tick(1);
+   endtask
+
+   task automatic complete_one(int q, output longint written);
+      ring(q, 1);
+      wait_posted(q, rung[q], 3000);
+      written = u_score.last_write[q];
+   endtask
+
+   task automatic wait_msi(int v, longint after, longint limit, string what);
+      longint deadline = cycle + limit;
+      while (u_score.last_msi[v] <= after) begin
          tick(1);
+         check_by(deadline, $sformatf("%s: no MSI-X for vector %0d", what, v));
       end
    endtask
 
+   task automatic check_window(string what, int units, longint delay);
+      $display("%s: time threshold %0d, MSI-X %0d cycles after the host write (window %0d to %0d)",
+               what, units, delay, window_earliest(units), window_latest(units));
+      if (delay < window_earliest(units) || delay > window_latest(units))
+         fail($sformatf("%s: MSI-X %0d cycles after the host write at time threshold %0d, outside %0d to %0d",
+                        what, delay, units, window_earliest(units), window_latest(units)));
+   endtask
+
    task automatic start_reset(int low_cycles);
       rst_n <= 1'b0;
       tick(low_cycles);
@@ -600,11 +639,18 @@ module nqe_tb;
    // Watchdog
    // ==========================================================================
 
+   // The ports may stay quiet while a timer runs, up to its latest window,
+   // and while a run watches for a request that must not come.
+   localparam longint QUIET_CYCLES = 30000;
+
+   longint watch_until = 0;
+
    always @(posedge clk) begin
       if (cycle > run_limit)
          fail($sformatf("watchdog: run longer than %0d cycles", run_limit));
-      if (u_score.armed && cycle - u_score.last_transfer > 30000)
-         fail("watchdog: no transfer on any port for 30000 cycles");
+      if (u_score.armed && cycle - u_score.last_transfer > QUIET_CYCLES
+          && cycle - watch_until > QUIET_CYCLES && cycle - u_score.timer_deadline() > QUIET_CYCLES)
+         fail($sformatf("watchdog: no transfer on any port for %0d cycles", QUIET_CYCLES));
    end
 
    // ==========================================================================
@@ -742,6 +788,12 @@ module nqe_tb;
       end
    endtask
 
+   localparam int STALE = 20;
+
+   function automatic logic mid_flight();
+      return u_score.fresh_next > 300 && u_host.pending_reads() >= 8 && u_fc.open_count >= 16;
+   endfunction
+
    task automatic run_reset();
       longint deadline;
 
@@ -758,14 +810,29 @@ module nqe_tb;
       ftx_stall_pct   = 10;
       setup_assoc(4);
       mixed_queues(1, 8, 32, 32, 200);
+      open_queue(STALE, 8, 8, 1'b0, 1'b1, 0);
+      send_coalesce(STALE, 255, 1);
       traffic = 1'b1;
 
       // Mid-traffic, with exchanges 0 and 1 left open for the stale answers
       deadline = cycle + 20000;
-      while (!(u_score.fresh_next > 300 && u_host.pending_reads() >= 8 && u_fc.open_count >= 16)) begin
+      while (!mid_flight()) begin
          tick(1);
          check_by(deadline, "reset: traffic never reached mid-flight");
       end
+
+      // One completion of STALE just ahead of the reset, so its timer runs
+      // across it. The coalescer has taken the completion once an interrupt
+      // due at it would have risen.
+      ring(STALE, 1);
+      deadline = cycle + 5000;
+      while (!(posted(STALE) == 1 && mid_flight())) begin
+         tick(1);
+         check_by(deadline, $sformatf("reset: queue %0d not completed in mid-flight", STALE));
+      end
+      wait_until(u_score.last_write[STALE] + DUE_LATEST);
+      if (u_score.last_msi[STALE] > u_score.last_write[STALE])
+         fail($sformatf("reset: the timer of queue %0d fell due before the reset", STALE));
       reset_in_traffic(12, 1'b1);
 
       mixed_queues(1, 8, 32, 32, 120);
@@ -774,15 +841,26 @@ module nqe_tb;
                u_score.stale_answers, u_score.stale_beats);
       if (u_score.stale_answers < 2 || u_score.stale_beats == 0)
          fail("reset: no answer or read data crossed the reset");
+
+      // A timer kept across the reset would raise its request within a unit
+      // and a walker round of the reset
+      watch_until = u_score.reset_high + ROUND_CYCLES + window_latest(1);
+      wait_until(watch_until);
+      if (u_score.msi_count[STALE] != 0)
+         fail($sformatf("reset: MSI-X for vector %0d from a completion counted before the reset", STALE));
    endtask
 
    // ---- delete --------------------------------------------------------------
 
    localparam int VICTIM = 3;
+   localparam int LATE   = 20;
+   localparam int GONE   = 21;
 
    task automatic run_delete();
       longint deadline;
+      longint written;
       int     old_inst;
+      int     late_inst;
       int     q;
 
       read_min        = 200;
@@ -901,6 +979,54 @@ module nqe_tb;
          fail("delete: all eight completions staged behind hwr_ready at the delete were written");
       if (u_score.inst_posted[old_inst] == 0)
          fail("delete: victim queue never completed a command before its delete");
+
+      // Timers across a delete. LATE's request must still come, and the create
+      // of GONE right behind its delete must remove GONE's, which its new time
+      // threshold would otherwise raise. The pair is tried again if the timer
+      // round fell before the deletes had ended.
+      msi_stall_pct = 0;
+      for (int attempt = 0; ; attempt++) begin
+         open_queue(LATE, 8, 8, 1'b0, 1'b1, 0);
+         if (!served[GONE])
+            open_queue(GONE, 8, 8, 1'b0, 1'b1, 1);
+         send_coalesce(LATE, 255, 1);
+         send_coalesce(GONE, 255, 1);
+         ring(LATE, 1);
+         ring(GONE, 1);
+         wait_posted(LATE, rung[LATE], 3000);
+         wait_posted(GONE, rung[GONE], 3000);
+         written   = u_score.last_write[LATE];
+         late_inst = inst_of(LATE);
+         close_queue(LATE);
+         close_queue(GONE);
+         open_queue(GONE, 8, 8, 1'b0, 1'b1, 1);
+         send_coalesce(GONE, 255, 1);
+         deadline = cycle + 5000;
+         while (u_score.queue_inst[GONE] != inst_of(GONE)) begin
+            tick(1);
+            check_by(deadline, $sformatf("delete: create of queue %0d behind its delete never taken", GONE));
+         end
+
+         wait_msi(LATE, written, window_latest(1) + 100, "delete: timer running across the delete");
+         if (u_score.last_msi[LATE] > u_score.inst_settings_at[inst_of(GONE)] + 2 * ROUND_CYCLES)
+            break;
+         if (attempt > 0)
+            fail("delete: the timer round fell inside the deletes twice");
+         $display("delete: the timer round fell inside the deletes, trying again");
+      end
+      check_window("delete", 1, u_score.last_msi[LATE] - written);
+      $display("delete: MSI-X for vector %0d %0d cycles after its delete ended", LATE,
+               u_score.last_msi[LATE] - u_score.inst_closed_at[late_inst]);
+      if (u_score.last_msi[LATE] > u_score.inst_closed_at[late_inst] + window_latest(1))
+         fail($sformatf("delete: MSI-X for vector %0d more than %0d cycles after its delete ended",
+                        LATE, window_latest(1)));
+
+      wait_until(u_score.last_msi[LATE] + ROUND_CYCLES);
+      if (u_score.last_msi[GONE] > u_score.inst_settings_at[inst_of(GONE)])
+         fail($sformatf("delete: MSI-X for vector %0d from a timer that its create removed", GONE));
+      send_coalesce(GONE, 0, 0);
+      complete_one(GONE, written);
+      drain(10000);
    endtask
 
    // ---- refetch -------------------------------------------------------------
@@ -1294,30 +1420,72 @@ module nqe_tb;
    localparam int EACH    = 3;
    localparam int SILENT  = 4;
    localparam int BOTH    = 5;
+   localparam int LOWERED = 6;
+   localparam int REACHED = 7;
+   localparam int PASSED  = 8;
+   localparam int STOPPED = 9;
 
    task automatic run_coalesce();
-      longint deadline;
+      int     changed [4] = '{LOWERED, REACHED, PASSED, STOPPED};
+      longint started [4];
       longint written;
-      longint delay;
+      longint round;
+      longint rise;
 
-      hwr_stall_pct = 40;
-      msi_stall_pct = 30;
-      answer_min    = 20;
-      answer_max    = 200;
+      // Three timer units of waiting
+      run_limit  = 3 * TIMER_UNIT + 20000;
+      answer_min = 20;
+      answer_max = 200;
       setup_assoc(2);
       open_queue(COUNTED, 32, 32, 1'b0, 1'b1, 0);
       open_queue(TIMED,   32, 32, 1'b0, 1'b1, 0);
       open_queue(EACH,    32, 32, 1'b0, 1'b1, 1);
       open_queue(SILENT,  32, 32, 1'b0, 1'b0, 1);
       open_queue(BOTH,    32, 32, 1'b0, 1'b1, 0);
+      open_queue(LOWERED, 32, 32, 1'b0, 1'b1, 1);
+      open_queue(REACHED, 32, 32, 1'b0, 1'b1, 1);
+      open_queue(PASSED,  32, 32, 1'b0, 1'b1, 1);
+      open_queue(STOPPED, 32, 32, 1'b0, 1'b1, 1);
       send_coalesce(COUNTED, 3, 255);
-      send_coalesce(TIMED, 255, 2);
+      send_coalesce(TIMED, 255, 1);
       send_coalesce(BOTH, 1, 1);
+      send_coalesce(LOWERED, 255, 3);
+      send_coalesce(REACHED, 255, 3);
+      send_coalesce(PASSED, 255, 4);
+      send_coalesce(STOPPED, 255, 2);
       traffic = 1'b1;
       tick(40);
 
-      // Back-to-back completions to one queue with a count threshold
-      fc_hold = 1'b1;
+      // PASSED's timer starts ahead of the first timer round
+      complete_one(PASSED, started[2]);
+
+      // Window at time threshold 1. Its request also marks a timer round, and
+      // every queue's timer advances within one walker round of it, one unit apart.
+      complete_one(TIMED, written);
+      wait_msi(TIMED, written, window_latest(1) + 100, "coalesce: time threshold 1");
+      check_window("coalesce", 1, u_score.last_msi[TIMED] - written);
+      round = u_score.last_msi[TIMED];
+      if (started[2] + ROUND_CYCLES + WINDOW_OFFSET < round)
+         $display("coalesce: vector %0d timer past its new threshold at its settings packet", PASSED);
+      else
+         $display("coalesce: vector %0d timer at or past its new threshold at its settings packet", PASSED);
+
+      // Window at time threshold 2, started just after the timer visit
+      send_coalesce(TIMED, 255, 2);
+      complete_one(TIMED, written);
+
+      // Timers of the other settings cases, started once the round is over
+      wait_until(round + ROUND_CYCLES);
+      foreach (changed[i])
+         if (changed[i] != PASSED)
+            complete_one(changed[i], started[i]);
+
+      // Back-to-back completions to one queue with a count threshold, and
+      // counted traffic with back-pressure across the next timer round
+      wait_until(round + TIMER_UNIT - 500);
+      hwr_stall_pct = 40;
+      msi_stall_pct = 30;
+      fc_hold       = 1'b1;
       ring(COUNTED, 12);
       wait_issued(COUNTED, 12, 3000);
       answer_gap = 0;
@@ -1329,28 +1497,53 @@ module nqe_tb;
       budget[SILENT] = 30;
       budget[BOTH]   = 45;
       wait_posted(COUNTED, 20, 5000);
-      drain(20000);
+      drain(20000, 1'b0);
+      $display("coalesce: counted traffic until %0d cycles after the timer round", cycle - round - TIMER_UNIT);
       if (u_score.msi_count[COUNTED] < 1)
          fail("coalesce: no MSI-X for the count threshold queue");
-
-      // Time threshold of 2 on single completions, without back-pressure
       hwr_stall_pct = 0;
       msi_stall_pct = 0;
+
+      // Settings packets halfway between timer rounds, after one visit
+      wait_until(round + TIMER_UNIT + TIMER_UNIT / 2);
+      foreach (changed[i])
+         if (u_score.msi_count[changed[i]] != 0)
+            fail($sformatf("coalesce: MSI-X for vector %0d before its settings packet", changed[i]));
+      send_coalesce(LOWERED, 255, 2);
+      send_coalesce(REACHED, 255, 1);
+      send_coalesce(PASSED, 255, 1);
+      send_coalesce(STOPPED, 255, 0);
+
+      wait_msi(TIMED, written, window_latest(2) + 100, "coalesce: time threshold 2");
+      check_window("coalesce", 2, u_score.last_msi[TIMED] - written);
+      // Visits of one queue are a unit apart, and the MSI-X scan adds the
+      // spread of the due window
+      rise = u_score.last_msi[TIMED] - round - 2 * TIMER_UNIT;
+      $display("coalesce: timer request of vector %0d %0d cycles from two units after the first", TIMED, rise);
+      if (rise < -(DUE_LATEST - DUE_EARLIEST) || rise > DUE_LATEST - DUE_EARLIEST)
+         fail($sformatf("coalesce: timer requests of vector %0d %0d cycles off two units of %0d apart",
+                        TIMED, rise, TIMER_UNIT));
+
+      // The timer kept by the packet reaches the new threshold at the next
+      // visit, or has already reached or passed it
       for (int i = 0; i < 3; i++) begin
-         ring(TIMED, 1);
-         wait_posted(TIMED, rung[TIMED], 2000);
-         written  = u_score.last_write[TIMED];
-         deadline = cycle + 4000;
-         while (u_score.last_msi[TIMED] <= written) begin
-            tick(1);
-            check_by(deadline, "coalesce: no MSI-X from the time threshold");
-         end
-         delay = u_score.last_msi[TIMED] - written;
-         $display("coalesce: time threshold 2 interrupt %0d cycles after the write", delay);
-         if (delay < 1024 - 64 || delay > 2048 + 64)
-            fail($sformatf("coalesce: time threshold 2 gave its MSI-X %0d cycles after the write", delay));
-         tick(500);
+         wait_msi(changed[i], started[i], round + 2 * TIMER_UNIT + ROUND_CYCLES + 100 - cycle,
+                  "coalesce: settings packet while the timer runs");
+         rise = u_score.last_msi[changed[i]] - round - 2 * TIMER_UNIT;
+         $display("coalesce: vector %0d due %0d cycles from the timer round after its settings packet",
+                  changed[i], rise);
+         if (rise < -ROUND_CYCLES)
+            fail($sformatf("coalesce: vector %0d due %0d cycles before the first timer round after its settings packet",
+                           changed[i], -rise));
       end
+
+      // Time threshold 0 stops the timer, and the next completion is due
+      wait_until(round + 2 * TIMER_UNIT + 2 * ROUND_CYCLES);
+      if (u_score.msi_count[STOPPED] != 0)
+         fail($sformatf("coalesce: MSI-X for vector %0d from its timer after time threshold 0", STOPPED));
+      complete_one(STOPPED, written);
+      wait_msi(STOPPED, written, 1000, "coalesce: completion after time threshold 0");
+      check_window("coalesce", 0, u_score.last_msi[STOPPED] - written);
       drain(10000);
    endtask
 
diff --git a/tb/nqe_tb_pkg.sv b/tb/nqe_tb_pkg.sv
index 93031b7..aa7c4ee 100644
--- a/tb/nqe_tb_pkg.sv
+++ b/tb/nqe_tb_pkg.sv
@@ -36,6 +36,26 @@ package nqe_tb_pkg;
       return (longint'(inst) << 32) | abs;
    endfunction
 
+   // ==========================================================================
+   // Interrupt windows
+   // ==========================================================================
+
+   localparam longint ROUND_CYCLES  = 1024;
+   localparam longint TIMER_UNIT    = 84992;
+   localparam longint WINDOW_OFFSET = 9;
+   localparam longint DUE_EARLIEST  = 7;
+   localparam longint DUE_LATEST    = 11;
+
+   // Cycles from the host write of the completion that starts a timer to the
+   // rise of msi_valid, or from the completion that makes the interrupt due
+   function automatic longint window_earliest(int units);
+      return units == 0 ? DUE_EARLIEST : longint'(units - 1) * TIMER_UNIT + WINDOW_OFFSET;
+   endfunction
+
+   function automatic longint window_latest(int units);
+      return units == 0 ? DUE_LATEST : longint'(units) * TIMER_UNIT + WINDOW_OFFSET;
+   endfunction
+
    // ==========================================================================
    // Pseudo-random numbers
    // ==========================================================================
diff --git a/tb/nqe_tb_score.sv b/tb/nqe_tb_score.sv
index 7fc5937..fe9c6d7 100644
--- a/tb/nqe_tb_score.sv
+++ b/tb/nqe_tb_score.sv
@@ -88,7 +88,7 @@ module nqe_tb_score
    int     inst_beats_after     [INSTANCES];
    longint inst_closed_at       [INSTANCES];
    longint inst_rung_at         [INSTANCES];
-   longint inst_created_at      [INSTANCES];
+   longint inst_settings_at     [INSTANCES];
    int     inst_time_threshold  [INSTANCES];
 
    int     queue_inst            [QUEUES];
@@ -101,6 +101,8 @@ module nqe_tb_score
    longint strict_writes         [QUEUES];
    longint strict_msis           [QUEUES];
    int     last_msi_number       [QUEUES];
+   longint uncovered_from        [QUEUES];
+   longint cover_by              [QUEUES];
 
    logic [47:0] assoc_id   [ASSOCS];
    logic [1:0]  assoc_port [ASSOCS];
@@ -209,6 +211,8 @@ module nqe_tb_score
          last_msi[q]              = 0;
          strict_writes[q]         = 0;
          strict_msis[q]           = 0;
+         uncovered_from[q]        = 0;
+         cover_by[q]              = 0;
       end
       for (int a = 0; a < ASSOCS; a++) begin
          assoc_id[a]   = '0;
@@ -317,9 +321,10 @@ module nqe_tb_score
             inst_head_floor[n]      = 0;
             inst_closed_at[n]       = NEVER;
             inst_rung_at[n]         = cycle;
-            inst_created_at[n]      = cycle;
+            inst_settings_at[n]     = cycle;
             inst_time_threshold[n]  = 0;
             queue_inst[q]           = n;
+            cover_by[q]             = 0;
             if (b0[25])
                queue_interrupts_seen[q] = 1'b1;
          end
@@ -336,9 +341,12 @@ module nqe_tb_score
          4'd4: if (n >= 0) begin
             inst_count_threshold[n] = int'(b0[7:0]);
             inst_time_threshold[n]  = int'(b0[15:8]);
+            inst_settings_at[n]     = cycle;
             inst_strict[n]          = (b0[15:8] >= 8'd128) && inst_posted[n] == 0;
             strict_writes[q]        = write_count[q];
             strict_msis[q]          = msi_count[q];
+            if (uncovered(q))
+               cover_by[q] = b0[15:8] == 8'd0 ? 0 : cycle + window_latest(int'(b0[15:8]));
          end
 
          4'd5: begin
@@ -563,6 +571,7 @@ module nqe_tb_score
       int           slot;
       int           head;
       longint       head_abs;
+      longint       bound;
       logic         phase;
       expect_t      e;
 
@@ -636,6 +645,20 @@ module nqe_tb_score
       end
       inst_sq_head[n] = head_abs;
 
+      // Latest rise of the request that covers this completion
+      if (!uncovered(q)) begin
+         uncovered_from[q] = cycle;
+         cover_by[q]       = 0;
+      end
+      if (inst_interrupts[n]) begin
+         if (inst_time_threshold[n] == 0)
+            bound = cycle + DUE_LATEST;
+         else
+            bound = uncovered_from[q] + window_latest(inst_time_threshold[n]);
+         if (bound > cover_by[q])
+            cover_by[q] = bound;
+      end
+
       inst_posted[n]++;
       posted_total++;
       write_count[q]++;
@@ -671,13 +694,14 @@ module nqe_tb_score
       // Round robin. A request reaches the pin at most four requests after it
       // was chosen, so it was chosen after the transfer of the request four
       // places ahead of it. A vector due since before that transfer must be
-      // served before this vector again.
+      // served before this vector again. Only a completion written under
+      // time threshold 0 makes its vector due at once.
       if (msi_count[v] > 0 && last_msi_number[v] >= 4) begin
          chosen_after = msi_sent[last_msi_number[v] - 4];
          for (int w = 0; w < QUEUES; w++) begin
             other = queue_inst[w];
             if (w != v && other >= 0 && inst_interrupts[other] && inst_time_threshold[other] == 0
-                && last_write[w] > inst_created_at[other] && last_msi[w] < last_write[w]
+                && last_write[w] > inst_settings_at[other] && last_msi[w] < last_write[w]
                 && last_write[w] + 64 < chosen_after)
                fail($sformatf("MSI-X for vector %0d twice while vector %0d waited from cycle %0d",
                               v, w, last_write[w]));
@@ -688,12 +712,25 @@ module nqe_tb_score
       last_msi[v] = cycle;
    endtask
 
+   function automatic logic uncovered(int v);
+      return write_count[v] > 0 && last_msi[v] <= last_write[v];
+   endfunction
+
+   // Latest cycle by which a running timer must raise its request, 0 if none
+   function automatic longint timer_deadline();
+      longint latest = 0;
+      for (int v = 0; v < QUEUES; v++)
+         if (uncovered(v) && cover_by[v] > latest)
+            latest = cover_by[v];
+      return latest;
+   endfunction
+
    // Vector that still has a completion written after its last MSI-X
    function automatic int uncovered_vector();
       int n;
       for (int v = 0; v < QUEUES; v++) begin
          n = queue_inst[v];
-         if (n >= 0 && inst_interrupts[n] && write_count[v] > 0 && last_msi[v] <= last_write[v])
+         if (n >= 0 && inst_interrupts[n] && uncovered(v))
             return v;
       end
       return -1;
diff --git a/tests/test_nqe_ref.py b/tests/test_nqe_ref.py
index bd1df5d..62bff57 100644
--- a/tests/test_nqe_ref.py
+++ b/tests/test_nqe_ref.py
@@ -269,6 +269,88 @@ def test_time_threshold_uses_last_ie():
     assert engine.msi() == 7
 
 
+def test_timer_unit():
+    assert ref.TIMER_UNIT == 84_992
+    assert abs(ref.TIMER_UNIT - 85_000) / 85_000 < 0.001
+
+
+def test_time_threshold_window():
+    window = ref.Engine.interrupt_window
+    assert window(0) == (7, 11)
+    assert window(1) == (9, 85_001)
+    assert window(2) == (85_001, 169_993)
+    assert window(255) == (21_587_977, 21_672_969)
+
+
+def test_timer_advances_once_in_83_rounds():
+    engine = ref.Engine()
+    engine.packet(ref.coalescing_packet(7, 9, 1))
+    engine.posted(7, 1)
+    engine.walker_round()
+    assert engine.msi() == 7
+
+    engine.posted(7, 1)
+    for _ in range(ref.TIMER_ROUNDS - 1):
+        engine.walker_round()
+    assert engine.msi() is None and engine.coalescing[7].timer == 0
+    engine.walker_round()
+    assert engine.msi() == 7
+
+
+def test_settings_keep_running_timer():
+    engine = ref.Engine()
+    engine.packet(ref.coalescing_packet(7, 9, 3))
+    engine.posted(7, 1)
+    engine.walker(7)
+    engine.packet(ref.coalescing_packet(7, 9, 1))
+    assert (engine.coalescing[7].count, engine.coalescing[7].timer) == (1, 1)
+    engine.walker(7)
+    assert engine.msi() == 7
+
+    # Threshold 0 leaves counted completions to the next one
+    engine.packet(ref.coalescing_packet(7, 9, 2))
+    engine.posted(7, 1)
+    engine.packet(ref.coalescing_packet(7, 9, 0))
+    for _ in range(3):
+        engine.walker(7)
+    assert engine.msi() is None
+    engine.posted(7, 1)
+    assert engine.msi() == 7 and engine.coalescing[7].count == 0
+
+
+def test_timer_across_delete_and_create():
+    engine = ref.Engine()
+    setup(engine, 4)
+    engine.packet(ref.coalescing_packet(4, 9, 1))
+    (command,) = submit(engine, 4, [make_entry(0x02, 1, 0)])
+    complete(engine, command)
+    engine.packet(ref.delete_packet(4))
+    engine.walker(4)
+    assert engine.msi() == 4
+
+    # A create clears the running timer
+    setup(engine, 4)
+    engine.packet(ref.coalescing_packet(4, 9, 1))
+    (command,) = submit(engine, 4, [make_entry(0x02, 2, 0)])
+    complete(engine, command)
+    engine.packet(ref.delete_packet(4))
+    setup(engine, 4)
+    engine.walker(4)
+    assert engine.msi() is None
+
+
+def test_reset_clears_timers():
+    engine = ref.Engine()
+    engine.packet(ref.coalescing_packet(7, 9, 2))
+    engine.posted(7, 1)
+    engine.walker_round()
+    engine.reset()
+    assert engine.prescaler == 0
+    for _ in range(2 * ref.TIMER_ROUNDS):
+        engine.walker_round()
+    assert engine.msi() is None
+
+
 # ============================================================================
 # Vector file
 # ============================================================================
