// ----------------------------------------------------------------------------
// nqe_tb.sv : self-checking top-level testbench of nqe
// ----------------------------------------------------------------------------

module nqe_tb;

   import nqe_tb_pkg::*;

   timeunit 1ns;
   timeprecision 1ps;

   // ==========================================================================
   // Clock, reset and run options
   // ==========================================================================

   real         period_ns = 1.176;
   logic        clk       = 1'b0;
   logic        rst_n     = 1'b0;
   string       test      = "workload";
   logic [63:0] seed      = 64'd1;
   longint      cycle     = 0;
   longint      run_limit = 200000;

   initial begin
      void'($value$plusargs("period_ns=%f", period_ns));
      forever #(period_ns / 2.0) clk = ~clk;
   end

   always @(posedge clk)
      cycle <= cycle + 1;

   // ==========================================================================
   // Design under test
   // ==========================================================================

   logic         hrq_valid, hrq_ready;
   logic [63:0]  hrq_addr;
   logic [4:0]   hrq_tag;
   logic [2:0]   hrq_count;
   logic         hrd_valid, hrd_ready, hrd_last;
   logic [255:0] hrd_data;
   logic [4:0]   hrd_tag;
   logic         hwr_valid, hwr_ready;
   logic [63:0]  hwr_addr;
   logic [255:0] hwr_data;
   logic [31:0]  hwr_strb;
   logic         ftx_valid, ftx_ready, ftx_last;
   logic [255:0] ftx_data;
   logic [10:0]  ftx_xid;
   logic [1:0]   ftx_port;
   logic         frx_valid, frx_ready, frx_last;
   logic [255:0] frx_data;
   logic [10:0]  frx_xid;
   logic [5:0]   frx_bytes;
   logic         dbc_valid  = 1'b0;
   logic         dbc_ready;
   logic [63:0]  dbc_data   = '0;
   logic         dbc_last   = 1'b0;
   logic         msi_valid;
   logic         msi_ready  = 1'b0;
   logic [7:0]   msi_vector;
   logic [15:0]  scan_out;

   nqe dut (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (1'b0),
      .scan_in    (16'h0),
      .scan_out   (scan_out),
      .hrq_valid  (hrq_valid),
      .hrq_ready  (hrq_ready),
      .hrq_addr   (hrq_addr),
      .hrq_tag    (hrq_tag),
      .hrq_count  (hrq_count),
      .hrd_valid  (hrd_valid),
      .hrd_ready  (hrd_ready),
      .hrd_data   (hrd_data),
      .hrd_tag    (hrd_tag),
      .hrd_last   (hrd_last),
      .hwr_valid  (hwr_valid),
      .hwr_ready  (hwr_ready),
      .hwr_addr   (hwr_addr),
      .hwr_data   (hwr_data),
      .hwr_strb   (hwr_strb),
      .ftx_valid  (ftx_valid),
      .ftx_ready  (ftx_ready),
      .ftx_data   (ftx_data),
      .ftx_last   (ftx_last),
      .ftx_xid    (ftx_xid),
      .ftx_port   (ftx_port),
      .frx_valid  (frx_valid),
      .frx_ready  (frx_ready),
      .frx_data   (frx_data),
      .frx_last   (frx_last),
      .frx_xid    (frx_xid),
      .frx_bytes  (frx_bytes),
      .dbc_valid  (dbc_valid),
      .dbc_ready  (dbc_ready),
      .dbc_data   (dbc_data),
      .dbc_last   (dbc_last),
      .msi_valid  (msi_valid),
      .msi_ready  (msi_ready),
      .msi_vector (msi_vector)
   );

   // ==========================================================================
   // Host, FC engine and scoreboard
   // ==========================================================================

   int   read_min        = 20;
   int   read_max        = 20;
   logic read_in_order   = 1'b1;
   logic read_interleave = 1'b0;
   int   read_gap        = 0;
   int   read_idle_pct   = 0;
   logic read_force      = 1'b0;
   logic read_hold       = 1'b0;
   int   hrq_stall_pct   = 0;
   logic hrq_hold        = 1'b0;
   logic hwr_hold        = 1'b0;
   int   hwr_stall_pct   = 0;

   int   answer_min    = 50;
   int   answer_max    = 50;
   int   answer_gap    = 0;
   int   zero_pct      = 50;
   int   term_pct      = 0;
   logic odd_lengths   = 1'b0;
   logic fc_hold       = 1'b0;
   int   keep_below    = 0;
   logic fc_pause      = 1'b0;
   logic fc_terminate  = 1'b0;
   int   ftx_stall_pct = 0;
   logic ftx_block     = 1'b0;
   int   frx_idle_pct  = 0;

   int   head_margin   = 0;
   int   msi_stall_pct = 0;
   logic msi_bursts    = 1'b0;
   logic msi_hold      = 1'b0;
   int   dbc_idle_pct  = 0;

   nqe_tb_host u_host (
      .clk             (clk),
      .enable          (u_score.armed),
      .hrq_valid       (hrq_valid),
      .hrq_ready       (hrq_ready),
      .hrq_addr        (hrq_addr),
      .hrq_tag         (hrq_tag),
      .hrq_count       (hrq_count),
      .hrd_valid       (hrd_valid),
      .hrd_ready       (hrd_ready),
      .hrd_data        (hrd_data),
      .hrd_tag         (hrd_tag),
      .hrd_last        (hrd_last),
      .hwr_valid       (hwr_valid),
      .hwr_ready       (hwr_ready),
      .hwr_addr        (hwr_addr),
      .hwr_data        (hwr_data),
      .hwr_strb        (hwr_strb),
      .read_min        (read_min),
      .read_max        (read_max),
      .read_in_order   (read_in_order),
      .read_interleave (read_interleave),
      .read_gap        (read_gap),
      .read_idle_pct   (read_idle_pct),
      .read_force      (read_force),
      .read_hold       (read_hold),
      .hrq_stall_pct   (hrq_stall_pct),
      .hrq_hold        (hrq_hold),
      .hwr_hold        (hwr_hold),
      .hwr_stall_pct   (hwr_stall_pct)
   );

   nqe_tb_fc u_fc (
      .clk           (clk),
      .enable        (u_score.armed),
      .ftx_valid     (ftx_valid),
      .ftx_ready     (ftx_ready),
      .ftx_data      (ftx_data),
      .ftx_last      (ftx_last),
      .ftx_xid       (ftx_xid),
      .ftx_port      (ftx_port),
      .frx_valid     (frx_valid),
      .frx_ready     (frx_ready),
      .frx_data      (frx_data),
      .frx_last      (frx_last),
      .frx_xid       (frx_xid),
      .frx_bytes     (frx_bytes),
      .answer_min    (answer_min),
      .answer_max    (answer_max),
      .answer_gap    (answer_gap),
      .zero_pct      (zero_pct),
      .term_pct      (term_pct),
      .odd_lengths   (odd_lengths),
      .hold          (fc_hold),
      .keep_below    (keep_below),
      .pause         (fc_pause),
      .terminate     (fc_terminate),
      .ftx_stall_pct (ftx_stall_pct),
      .ftx_block     (ftx_block),
      .frx_idle_pct  (frx_idle_pct)
   );

   nqe_tb_score u_score (
      .clk         (clk),
      .seed        (seed),
      .head_margin (head_margin),
      .rst_n       (rst_n),
      .scan_out    (scan_out),
      .hrq_valid   (hrq_valid),
      .hrq_ready   (hrq_ready),
      .hrq_addr    (hrq_addr),
      .hrq_tag     (hrq_tag),
      .hrq_count   (hrq_count),
      .hrd_valid   (hrd_valid),
      .hrd_ready   (hrd_ready),
      .hrd_tag     (hrd_tag),
      .hwr_valid   (hwr_valid),
      .hwr_ready   (hwr_ready),
      .hwr_addr    (hwr_addr),
      .hwr_data    (hwr_data),
      .hwr_strb    (hwr_strb),
      .ftx_valid   (ftx_valid),
      .ftx_ready   (ftx_ready),
      .ftx_data    (ftx_data),
      .ftx_last    (ftx_last),
      .ftx_xid     (ftx_xid),
      .ftx_port    (ftx_port),
      .frx_valid   (frx_valid),
      .frx_ready   (frx_ready),
      .frx_data    (frx_data),
      .frx_last    (frx_last),
      .frx_xid     (frx_xid),
      .frx_bytes   (frx_bytes),
      .dbc_valid   (dbc_valid),
      .dbc_ready   (dbc_ready),
      .dbc_data    (dbc_data),
      .dbc_last    (dbc_last),
      .msi_valid   (msi_valid),
      .msi_ready   (msi_ready),
      .msi_vector  (msi_vector)
   );

   // ==========================================================================
   // Random source
   // ==========================================================================

   logic [63:0] rng = 64'h1;

   function automatic int unsigned roll(int unsigned n);
      rng = mix(rng);
      return (n == 0) ? 0 : int'(rng[31:0] % n);
   endfunction

   // ==========================================================================
   // Doorbell and configuration port
   // ==========================================================================

   logic [64:0] dbc_fifo [$];

   task automatic send(logic [63:0] beat, logic last);
      dbc_fifo.push_back({last, beat});
   endtask

   task automatic send_tail(int q, int tail);
      send({4'd0, 8'(q), 40'h0, 12'(tail)}, 1'b1);
   endtask

   task automatic send_head(int q, int head);
      send({4'd1, 8'(q), 40'h0, 12'(head)}, 1'b1);
   endtask

   task automatic send_create(int q, int inst, int sq, int cq, logic high, logic ie, int assoc);
      send({4'd2, 8'(q), 21'h0, 5'(assoc), ie, high, 12'(cq - 1), 12'(sq - 1)}, 1'b0);
      send(sq_base(inst), 1'b0);
      send(cq_base(inst), 1'b1);
   endtask

   task automatic send_delete(int q);
      send({4'd3, 8'(q), 52'h0}, 1'b1);
   endtask

   task automatic send_coalesce(int q, int count, int time_units);
      send({4'd4, 8'(q), 36'h0, 8'(time_units), 8'(count)}, 1'b1);
   endtask

   task automatic send_assoc(int index, int port, logic [47:0] id);
      send({4'd5, 3'h0, 5'(index), 2'h0, 2'(port), id}, 1'b1);
   endtask

   always @(posedge clk) begin
      logic [64:0] beat;

      if (dbc_valid && dbc_ready)
         dbc_valid <= 1'b0;
      if (!(dbc_valid && !dbc_ready) && dbc_fifo.size() > 0
          && !(dbc_idle_pct > 0 && roll(100) < dbc_idle_pct)) begin
         beat      = dbc_fifo.pop_front();
         dbc_valid <= 1'b1;
         dbc_data  <= beat[63:0];
         dbc_last  <= beat[64];
      end
      // Bursts hold msi_ready low for 300 of every 600 cycles, so requests
      // of many vectors wait together and the round robin shows.
      msi_ready <= !(msi_bursts && cycle % 600 < 300) && (roll(100) >= msi_stall_pct) && !msi_hold;
   end

   // ==========================================================================
   // Host driver
   // ==========================================================================

   logic   served        [QUEUES];
   int     queue_inst    [QUEUES];
   int     sq_size       [QUEUES];
   int     cq_size       [QUEUES];
   longint rung          [QUEUES];
   longint sq_head       [QUEUES];
   longint consumed      [QUEUES];
   longint freed         [QUEUES];
   longint last_consumed [QUEUES];
   int     budget        [QUEUES];
   int     batch_min     [QUEUES];
   int     batch_max     [QUEUES];
   logic   stalled       [QUEUES];
   logic   high_class    [QUEUES];
   int     active        [$];
   int     next_inst     = 0;
   logic   traffic       = 1'b0;
   int     ring_pct      = 100;
   int     ring_step     = 1;
   int     free_every    = 4;

   initial
      for (int q = 0; q < QUEUES; q++)
         served[q] = 1'b0;

   task automatic open_queue(int q, int sq, int cq, logic high, logic ie, int assoc);
      served[q]        = 1'b1;
      queue_inst[q]    = next_inst++;
      sq_size[q]       = sq;
      cq_size[q]       = cq;
      rung[q]          = 0;
      sq_head[q]       = 0;
      consumed[q]      = 0;
      freed[q]         = 0;
      last_consumed[q] = cycle;
      budget[q]        = 0;
      batch_min[q]     = 1;
      batch_max[q]     = 4;
      stalled[q]       = 1'b0;
      high_class[q]    = high;
      u_host.clear_ring(cq_base(queue_inst[q]), cq);
      send_create(q, queue_inst[q], sq, cq, high, ie, assoc);
      foreach (active[i])
         if (active[i] == q)
            return;
      active.push_back(q);
   endtask

   task automatic close_queue(int q);
      served[q] = 1'b0;
      send_delete(q);
   endtask

   task automatic ring(int q, int count);
      longint abs;
      for (int i = 0; i < count; i++) begin
         abs = rung[q] + i;
         u_host.put_entry(sq_base(queue_inst[q]) + 64'(64 * (abs % sq_size[q])), make_entry(queue_inst[q], abs, seed));
      end
      rung[q] += count;
      send_tail(q, int'(rung[q] % sq_size[q]));
   endtask

   function automatic logic consume(int q);
      logic [127:0] entry;
      longint       slot;
      slot  = consumed[q] % cq_size[q];
      entry = u_host.cq_read(cq_base(queue_inst[q]) + 64'(16 * slot));
      if (entry[112] != ((consumed[q] / cq_size[q]) % 2 == 0))
         return 1'b0;
      sq_head[q] = sq_head[q] + longint'((int'(entry[79:64]) - int'(sq_head[q] % sq_size[q]) + sq_size[q]) % sq_size[q]);
      consumed[q]++;
      last_consumed[q] = cycle;
      return 1'b1;
   endfunction

   always @(posedge clk) begin
      int q;
      int room;
      int count;

      if (traffic) begin
         foreach (active[i]) begin
            q = active[i];
            if (!served[q])
               continue;

            // Completions by phase tag, looked for only once one is written
            if (!stalled[q] && u_score.inst_posted[queue_inst[q]] > consumed[q])
               while (consume(q)) ;

            // Free CQ slots
            if (consumed[q] > freed[q]
                && (consumed[q] - freed[q] >= free_every || cycle - last_consumed[q] > 24)) begin
               freed[q] = consumed[q];
               send_head(q, int'(freed[q] % cq_size[q]));
            end

            // New entries, only into slots that completions have released
            if (budget[q] > 0 && dbc_fifo.size() < 16 && roll(100) < ring_pct) begin
               room  = sq_size[q] - 1 - int'(rung[q] - sq_head[q]);
               count = batch_min[q] + roll(batch_max[q] - batch_min[q] + 1);
               if (count > room)
                  count = room;
               if (count > budget[q])
                  count = budget[q];
               count -= count % ring_step;
               if (count > 0 && (count >= batch_min[q] || count == budget[q])) begin
                  ring(q, count);
                  budget[q] -= count;
               end
            end
         end
      end
   end

   // ==========================================================================
   // Sequence helpers
   // ==========================================================================

   task automatic fail(string what);
      bench_fail($sformatf("%s: cycle %0d: %s", test, cycle, what));
   endtask

   task automatic tick(int count);
      repeat (count) @(posedge clk);
   endtask

   task automatic check_by(longint limit, string what);
      if (cycle > limit)
         fail(what);
   endtask

   function automatic int inst_of(int q);
      return queue_inst[q];
   endfunction

   function automatic longint issued(int q);
      return u_score.inst_issued[queue_inst[q]];
   endfunction

   function automatic longint posted(int q);
      return u_score.inst_posted[queue_inst[q]];
   endfunction

   function automatic string not_drained();
      string why;
      int    q;
      if (dbc_fifo.size() > 0 || dbc_valid)
         return "doorbells still queued";
      foreach (active[i]) begin
         q = active[i];
         if (!served[q])
            continue;
         if (budget[q] > 0 || consumed[q] != rung[q] || freed[q] != consumed[q])
            return $sformatf("queue %0d (SQ %0d, CQ %0d): %0d rung, %0d read, %0d issued, %0d completed, %0d consumed, CQ head at %0d, %0d left",
                             q, sq_size[q], cq_size[q], rung[q], u_score.inst_fetched[queue_inst[q]], issued(q), posted(q),
                             consumed[q], freed[q], budget[q]);
      end
      why = u_score.unfinished();
      if (why != "")
         return why;
      if (u_fc.open_count != 0)
         return $sformatf("%0d exchanges unanswered", u_fc.open_count);
      if (u_host.pending_reads() != 0)
         return $sformatf("%0d host reads unanswered", u_host.pending_reads());
      return "";
   endfunction

   // With interrupts low the drain does not wait for the requests of running timers
   task automatic drain(int limit, logic interrupts = 1'b1);
      longint deadline;
      string  why;
      int     vector;
      fc_hold      = 1'b0;
      fc_pause     = 1'b0;
      fc_terminate = 1'b0;
      u_fc.answer_held(200);
      foreach (active[i])
         stalled[active[i]] = 1'b0;
      deadline = cycle + limit;
      forever begin
         why    = not_drained();
         vector = why == "" && interrupts ? u_score.uncovered_vector() : -1;
         if (why == "" && vector < 0)
            break;

         // Only requests are left. A running timer moves the deadline past its
         // latest window, and the full check waits for the vector's request.
         if (vector >= 0) begin
            why = $sformatf("vector %0d has completions written after its last MSI-X", vector);
            if (u_score.timer_deadline() + limit > deadline)
               deadline = u_score.timer_deadline() + limit;
            while (u_score.uncovered(vector) && cycle <= deadline)
               tick(1);
         end
         else begin
            tick(1);
         end
         if (cycle > deadline)
            fail($sformatf("not drained after %0d cycles: %s", limit, why));
      end
   endtask

   task automatic wait_until(longint when);
      while (cycle < when)
         tick(1);
   endtask

   task automatic complete_one(int q, output longint written);
      ring(q, 1);
      wait_posted(q, rung[q], 3000);
      written = u_score.last_write[q];
   endtask

   task automatic wait_msi(int v, longint after, longint limit, string what);
      longint deadline = cycle + limit;
      while (u_score.last_msi[v] <= after) begin
         tick(1);
         check_by(deadline, $sformatf("%s: no MSI-X for vector %0d", what, v));
      end
   endtask

   task automatic check_window(string what, int units, longint delay);
      $display("%s: time threshold %0d, MSI-X %0d cycles after the host write (window %0d to %0d)",
               what, units, delay, window_earliest(units), window_latest(units));
      if (delay < window_earliest(units) || delay > window_latest(units))
         fail($sformatf("%s: MSI-X %0d cycles after the host write at time threshold %0d, outside %0d to %0d",
                        what, delay, units, window_earliest(units), window_latest(units)));
   endtask

   task automatic start_reset(int low_cycles);
      rst_n <= 1'b0;
      tick(low_cycles);
      rst_n <= 1'b1;
   endtask

   task automatic setup_assoc(int count);
      for (int a = 0; a < count; a++)
         send_assoc(a, a % 4, 48'h5A00_0000_0000 | (48'(a) << 24) | 48'(roll(32'hFFFF_FFFF)));
   endtask

   task automatic quiet_ports();
      read_min        = 20;
      read_max        = 20;
      read_in_order   = 1'b1;
      read_interleave = 1'b0;
      read_gap        = 0;
      read_idle_pct   = 0;
      hrq_stall_pct   = 0;
      hwr_hold        = 1'b0;
      hwr_stall_pct   = 0;
      answer_min      = 50;
      answer_max      = 50;
      answer_gap      = 0;
      zero_pct        = 50;
      term_pct        = 0;
      odd_lengths     = 1'b0;
      ftx_stall_pct   = 0;
      frx_idle_pct    = 0;
      msi_stall_pct   = 0;
      dbc_idle_pct    = 0;
   endtask

   // Reset in mid-traffic. Every input is kept valid across the reset end.
   task automatic reset_in_traffic(int low_cycles, logic stale_answers);
      int high_xid;
      int low_xid;

      traffic = 1'b0;
      while (dbc_fifo.size() > 0 || dbc_valid)
         tick(1);

      high_xid = -1;
      low_xid  = -1;
      for (int x = 0; x < EXCHANGES; x++)
         if (u_score.xid_bound[x]) begin
            if (low_xid < 0)
               low_xid = x;
            high_xid = x;
         end

      rst_n      <= 1'b0;
      ftx_block  = 1'b1;
      read_force = 1'b1;
      keep_below = 0;
      u_fc.abort_all();
      tick(3);

      // IUs can still transfer in the two cycles after rst_n falls
      u_fc.abort_all();
      if (stale_answers && low_xid >= 0) begin
         u_fc.inject(11'(low_xid), 6'd32, {128'h0, 64'hCAFE_0000_0000_0000, 64'h0800});
         u_fc.inject(11'(high_xid), 6'd12, '0);
      end
      setup_assoc(ASSOCS);
      tick(low_cycles > 3 ? low_cycles - 3 : 1);

      rst_n <= 1'b1;
      foreach (active[i])
         served[active[i]] = 1'b0;
      active.delete();
      tick(4);
      read_force = 1'b0;

      // The FC engine takes no IU until the responses from before the reset are gone
      while (u_fc.manual.size() > 0 || frx_valid)
         tick(1);
      ftx_block = 1'b0;
      traffic   = 1'b1;
   endtask

   // Reset with the engine idle, so that every queue number is free again
   task automatic quiet_reset();
      traffic = 1'b0;
      while (dbc_fifo.size() > 0 || dbc_valid)
         tick(1);
      start_reset(4);
      foreach (active[i])
         served[active[i]] = 1'b0;
      active.delete();
      tick(8);
      traffic = 1'b1;
   endtask

   // ==========================================================================
   // Watchdog
   // ==========================================================================

   // The ports may stay quiet while a timer runs, up to its latest window,
   // and while a run watches for a request that must not come.
   localparam longint QUIET_CYCLES = 30000;

   longint watch_until = 0;

   always @(posedge clk) begin
      if (cycle > run_limit)
         fail($sformatf("watchdog: run longer than %0d cycles", run_limit));
      if (u_score.armed && cycle - u_score.last_transfer > QUIET_CYCLES
          && cycle - watch_until > QUIET_CYCLES && cycle - u_score.timer_deadline() > QUIET_CYCLES)
         fail($sformatf("watchdog: no transfer on any port for %0d cycles", QUIET_CYCLES));
   end

   // ==========================================================================
   // Tests
   // ==========================================================================

   // ---- workload ------------------------------------------------------------

   localparam longint WINDOW_FIRST = 300;
   localparam longint WINDOW_LAST  = 1100;

   task automatic run_workload();
      longint command_start, command_end, completion_start, completion_end;
      real    command_rate, completion_rate;

      read_min   = 800;
      read_max   = 800;
      answer_min = 100;
      answer_max = 300;
      zero_pct   = 70;
      term_pct   = 5;
      ring_step  = 4;
      setup_assoc(4);
      for (int q = 0; q < 16; q++) begin
         open_queue(q, 64, 64, q % 4 == 1, 1'b1, q % 4);
         if (q % 3 == 2)
            send_coalesce(q, 3, 1);
         batch_min[q] = 4;
         batch_max[q] = 8;
         budget[q]    = 96;
      end
      traffic = 1'b1;

      command_start    = 0;
      command_end      = 0;
      completion_start = 0;
      completion_end   = 0;
      while (command_end == 0 || completion_end == 0) begin
         tick(1);
         if (command_start == 0 && u_score.issued_total >= WINDOW_FIRST)
            command_start = cycle;
         if (command_end == 0 && u_score.issued_total >= WINDOW_LAST)
            command_end = cycle;
         if (completion_start == 0 && u_score.posted_total >= WINDOW_FIRST)
            completion_start = cycle;
         if (completion_end == 0 && u_score.posted_total >= WINDOW_LAST)
            completion_end = cycle;
         check_by(60000, "workload window never reached");
      end
      drain(20000);

      command_rate    = real'(command_end - command_start) / real'(WINDOW_LAST - WINDOW_FIRST);
      completion_rate = real'(completion_end - completion_start) / real'(WINDOW_LAST - WINDOW_FIRST);
      $display("FIGURE cycles_per_command %0.2f", command_rate);
      $display("FIGURE cycles_per_completion %0.2f", completion_rate);
      if (command_rate > 8.0 || completion_rate > 8.0)
         fail($sformatf("workload: %0.2f cycles per command and %0.2f per completion, target 8",
                        command_rate, completion_rate));
   endtask

   // ---- latency -------------------------------------------------------------

   task automatic wait_issued(int q, longint count, int limit);
      longint deadline = cycle + limit;
      while (issued(q) < count) begin
         tick(1);
         check_by(deadline, $sformatf("queue %0d issued %0d of %0d", q, issued(q), count));
      end
   endtask

   task automatic wait_posted(int q, longint count, int limit);
      longint deadline = cycle + limit;
      while (posted(q) < count) begin
         tick(1);
         check_by(deadline, $sformatf("queue %0d completed %0d of %0d", q, posted(q), count));
      end
   endtask

   task automatic run_latency();
      read_min    = 30;
      read_max    = 30;
      answer_min  = 40;
      answer_max  = 40;
      answer_gap  = 40;
      head_margin = 200;
      setup_assoc(2);
      open_queue(1, 16, 16, 1'b0, 1'b1, 0);
      open_queue(2, 16, 16, 1'b0, 1'b1, 1);
      traffic = 1'b1;
      tick(50);

      // Lone entries
      for (int i = 0; i < 6; i++) begin
         ring(1, 1);
         wait_posted(1, rung[1], 2000);
         tick(20 + roll(8));
      end

      // Four entries of one tag, beats back to back
      for (int i = 0; i < 3; i++) begin
         ring(1, 4);
         wait_posted(1, rung[1], 3000);
         tick(30);
      end

      // Two tags with interleaved beats, paced below the IU rate
      read_in_order   = 1'b0;
      read_interleave = 1'b1;
      read_gap        = 1;
      for (int i = 0; i < 3; i++) begin
         ring(1, 4);
         ring(2, 4);
         wait_posted(1, rung[1], 3000);
         wait_posted(2, rung[2], 3000);
         tick(30);
      end
      drain(5000);

      $display("FIGURE command_latency %0d", u_score.command_latency_max);
      $display("FIGURE completion_latency %0d", u_score.completion_latency_max);
      if (u_score.command_latency_max > 10)
         fail($sformatf("latency: command latency %0d cycles, budget 10", u_score.command_latency_max));
      if (u_score.completion_latency_max > 12)
         fail($sformatf("latency: completion latency %0d cycles, budget 12", u_score.completion_latency_max));
   endtask

   // ---- reset ---------------------------------------------------------------

   task automatic mixed_queues(int first, int count, int sq, int cq, int entries);
      for (int q = first; q < first + count; q++) begin
         open_queue(q, sq, cq, q % 3 == 0, 1'b1, q % 4);
         batch_min[q] = 1;
         batch_max[q] = 6;
         budget[q]    = entries;
      end
   endtask

   localparam int STALE = 20;

   function automatic logic mid_flight();
      return u_score.fresh_next > 300 && u_host.pending_reads() >= 8 && u_fc.open_count >= 16;
   endfunction

   task automatic run_reset();
      longint deadline;

      read_min        = 100;
      read_max        = 800;
      read_in_order   = 1'b0;
      read_interleave = 1'b1;
      answer_min      = 50;
      answer_max      = 400;
      term_pct        = 5;
      keep_below      = 2;
      hrq_stall_pct   = 10;
      hwr_stall_pct   = 10;
      ftx_stall_pct   = 10;
      setup_assoc(4);
      mixed_queues(1, 8, 32, 32, 200);
      open_queue(STALE, 8, 8, 1'b0, 1'b1, 0);
      send_coalesce(STALE, 255, 1);
      traffic = 1'b1;

      // Mid-traffic, with exchanges 0 and 1 left open for the stale answers
      deadline = cycle + 20000;
      while (!mid_flight()) begin
         tick(1);
         check_by(deadline, "reset: traffic never reached mid-flight");
      end

      // One completion of STALE just ahead of the reset, so its timer runs
      // across it. The coalescer has taken the completion once an interrupt
      // due at it would have risen.
      ring(STALE, 1);
      deadline = cycle + 5000;
      while (!(posted(STALE) == 1 && mid_flight())) begin
         tick(1);
         check_by(deadline, $sformatf("reset: queue %0d not completed in mid-flight", STALE));
      end
      wait_until(u_score.last_write[STALE] + DUE_LATEST);
      if (u_score.last_msi[STALE] > u_score.last_write[STALE])
         fail($sformatf("reset: the timer of queue %0d fell due before the reset", STALE));
      reset_in_traffic(12, 1'b1);

      mixed_queues(1, 8, 32, 32, 120);
      drain(40000);
      $display("reset: %0d answers and %0d read beats from before the reset taken after it",
               u_score.stale_answers, u_score.stale_beats);
      if (u_score.stale_answers < 2 || u_score.stale_beats == 0)
         fail("reset: no answer or read data crossed the reset");

      // A timer kept across the reset would raise its request within a unit
      // and a walker round of the reset
      watch_until = u_score.reset_high + ROUND_CYCLES + window_latest(1);
      wait_until(watch_until);
      if (u_score.msi_count[STALE] != 0)
         fail($sformatf("reset: MSI-X for vector %0d from a completion counted before the reset", STALE));
   endtask

   // ---- delete --------------------------------------------------------------

   localparam int VICTIM = 3;
   localparam int LATE   = 20;
   localparam int GONE   = 21;
   localparam int FILLER = 22;
   localparam int PARKED = 23;

   // A delete reaches queue state 2 to 5 cycles after its dbc_ transfer, and
   // a read request of the queue can still rise 4 cycles after that.
   localparam longint READ_RISE_LAST = 9;
   localparam int     PARK_CYCLES    = 1500;

   int     watch_queue = -1;
   int     watch_inst  = -1;
   longint watch_sent  = -1;
   logic   hrq_open    = 1'b0;

   // Reads and writes of the watched queue after its delete
   always @(posedge clk) begin
      if (watch_inst >= 0) begin
         if (dbc_valid && dbc_ready && dbc_data[63:60] == 4'd3 && int'(dbc_data[59:52]) == watch_queue)
            watch_sent = cycle;
         if (watch_sent >= 0 && hrq_valid && !hrq_open && u_score.sq_inst(hrq_addr) == watch_inst
             && cycle > watch_sent + READ_RISE_LAST)
            fail($sformatf("delete: read request of deleted queue %0d rose %0d cycles after its delete, latest %0d",
                           watch_queue, cycle - watch_sent, READ_RISE_LAST));
         if (watch_sent >= 0 && hwr_valid && u_score.cq_inst(hwr_addr) == watch_inst)
            fail($sformatf("delete: completion for deleted queue %0d at hwr_ %0d cycles after its delete, with its responses held until after the delete",
                           watch_queue, cycle - watch_sent));
      end
      hrq_open = hrq_valid && !hrq_ready;
   end

   // Delete of a queue whose fetch waits for a read tag. The host returns no
   // read data, so FILLER's one-entry reads hold every tag, and the delete
   // cannot end before the tags are released.
   task automatic parked_delete();
      longint deadline;
      longint released;
      int     old_inst;

      hrq_stall_pct = 0;
      fc_hold       = 1'b1;
      open_queue(FILLER, 64, 64, 1'b0, 1'b1, 0);
      open_queue(PARKED, 16, 16, 1'b0, 1'b1, 1);
      old_inst = inst_of(PARKED);
      tick(20);

      // Two IUs out, responses held
      ring(PARKED, 2);
      wait_issued(PARKED, 2, 3000);
      tick(100);

      // Every read tag taken
      read_hold = 1'b1;
      for (int i = 1; i <= TAGS; i++) begin
         ring(FILLER, 1);
         deadline = cycle + 500;
         while (u_score.inst_fetched[inst_of(FILLER)] < i) begin
            tick(1);
            check_by(deadline, $sformatf("delete: read request %0d of %0d for queue %0d never came",
                                         i, TAGS, FILLER));
         end
      end
      if (u_host.pending_reads() != TAGS)
         fail($sformatf("delete: %0d host reads open, expected %0d", u_host.pending_reads(), TAGS));

      // Fetch of PARKED waiting, then the delete and a create behind it
      ring(PARKED, 2);
      tick(200);
      if (u_score.inst_fetched[old_inst] != 2)
         fail($sformatf("delete: queue %0d read with all %0d tags busy", PARKED, TAGS));
      watch_queue = PARKED;
      watch_inst  = old_inst;
      watch_sent  = -1;
      close_queue(PARKED);
      open_queue(PARKED, 8, 8, 1'b0, 1'b1, 1);
      deadline = cycle + 200;
      while (watch_sent < 0) begin
         tick(1);
         check_by(deadline, $sformatf("delete: delete of queue %0d never transferred", PARKED));
      end

      repeat (PARK_CYCLES) begin
         tick(1);
         if (u_score.inst_state[old_inst] == 3)
            fail($sformatf("delete: delete of queue %0d ended with every read tag held, so no fetch of it was waiting",
                           PARKED));
      end

      // Tags released
      read_hold = 1'b0;
      released  = cycle;
      deadline  = cycle + 3000;
      while (u_score.inst_state[inst_of(PARKED)] != 1) begin
         tick(1);
         check_by(deadline, $sformatf("delete: delete of queue %0d in cycle %0d, sent while its fetch waited for a read tag, had not ended 3000 cycles after the tags were released in cycle %0d",
                                      PARKED, watch_sent, released));
      end
      $display("delete: queue %0d deleted in cycle %0d with its fetch waiting on %0d busy tags, tags released in cycle %0d, create behind the delete taken in cycle %0d, %0d entries read from the old SQ",
               PARKED, watch_sent, TAGS, released, cycle, u_score.inst_fetched[old_inst]);

      // The new queue serves its own ring
      fc_hold = 1'b0;
      u_fc.answer_held(200);
      ring(PARKED, 3);
      wait_posted(PARKED, 3, 3000);
      drain(10000);
      watch_inst = -1;
   endtask

   task automatic run_delete();
      longint deadline;
      longint written;
      int     old_inst;
      int     late_inst;
      int     q;

      read_min        = 200;
      read_max        = 800;
      read_in_order   = 1'b0;
      read_interleave = 1'b1;
      answer_min      = 100;
      answer_max      = 400;
      ftx_stall_pct   = 15;
      msi_stall_pct   = 20;
      setup_assoc(4);
      mixed_queues(1, 6, 32, 32, 400);
      budget[VICTIM] = 2000;
      traffic        = 1'b1;

      // Victim with reads and exchanges in flight
      deadline = cycle + 20000;
      while (!(u_score.inst_fetched[inst_of(VICTIM)] > issued(VICTIM) + 4
               && issued(VICTIM) > posted(VICTIM) + 4 && posted(VICTIM) > 20)) begin
         tick(1);
         check_by(deadline, "delete: victim queue never had traffic in flight");
      end

      // Completions staged behind hwr_ready, the create queued right behind
      // the delete, and answers held until the new queue is live
      old_inst = inst_of(VICTIM);
      hwr_hold = 1'b1;
      deadline = cycle + 3000;
      while (u_score.inst_answers[old_inst] - posted(VICTIM) < 8) begin
         tick(1);
         check_by(deadline, "delete: no completions of the victim queue staged");
      end
      // hwr_ready stays low past the context sweep, so the delete can end
      // only by dropping the victim's staged completions.
      fc_pause = 1'b1;
      close_queue(VICTIM);
      open_queue(VICTIM, 16, 8, 1'b0, 1'b1, 2);
      fc_hold = 1'b1;
      tick(1500);
      hwr_hold = 1'b0;
      deadline = cycle + 5000;
      while (u_score.inst_state[inst_of(VICTIM)] != 1) begin
         tick(1);
         check_by(deadline, "delete: the create was never accepted");
      end
      tick(50);
      fc_pause = 1'b0;

      // The new queue must take CQ size - 1 commands at once
      ring(VICTIM, 7);
      deadline = cycle + 4000;
      while (issued(VICTIM) < 7) begin
         tick(1);
         check_by(deadline, $sformatf("re-created queue %0d issued %0d of 7 commands with its CQ empty",
                                      VICTIM, issued(VICTIM)));
      end
      fc_hold = 1'b0;
      u_fc.answer_held(300);
      budget[VICTIM] = 60;

      // Deletes of busy queues with every tag in use, each right behind a
      // doorbell of the same queue and re-created at once with other sizes
      hwr_stall_pct = 15;
      read_min      = 600;
      mixed_queues(7, 6, 64, 64, 300);
      tick(1000);
      for (int round = 0; round < 10; round++) begin
         q        = 1 + (round % 6);
         deadline = cycle + 8000;
         if (budget[q] < 20)
            budget[q] = 20;
         while (!(u_score.inst_fetched[inst_of(q)] > issued(q) && issued(q) > posted(q))) begin
            tick(1);
            check_by(deadline, $sformatf("delete: queue %0d never had reads and exchanges in flight", q));
         end
         // On even rounds hrq_ready is already low and the port register full,
         // so the fetch for the last doorbell is still in flight at the delete
         if (sq_size[q] - 1 - int'(rung[q] - sq_head[q]) >= 4) begin
            hrq_hold = round % 2 == 0;
            tick(50);
            budget[q] = 0;
            ring(q, 4);
            for (int gap = 0; gap < round; gap++)
               send_assoc(31, 0, 48'h0);
         end
         close_queue(q);
         open_queue(q, 16 << (round % 3), 8 << (round % 4), round % 2 == 0, 1'b1, round % 4);
         batch_max[q] = 6;
         budget[q]    = 60;
         tick(100);
         hrq_hold = 1'b0;
         tick(100 + roll(400));
      end

      // A delete of a missing queue and a create of a live one are dropped
      send_delete(200);
      send_create(2, next_inst++, 64, 64, 1'b0, 1'b1, 0);

      // Creates of two and four beats are dropped whole. Their rings belong
      // to no instance, so a read after the doorbells shows a create taken.
      send({4'd2, 8'd201, 21'h0, 5'd0, 1'b1, 1'b0, 12'd15, 12'd15}, 1'b0);
      send(sq_base(INSTANCES - 1), 1'b1);
      send({4'd2, 8'd202, 21'h0, 5'd0, 1'b1, 1'b0, 12'd15, 12'd15}, 1'b0);
      send(sq_base(INSTANCES - 1), 1'b0);
      send(cq_base(INSTANCES - 1), 1'b0);
      send(cq_base(INSTANCES - 1), 1'b1);
      send_tail(201, 1);
      send_tail(202, 1);

      drain(40000);
      $display("delete: %0d completions of deleted queues dropped, %0d answers on orphans, %0d read beats after the delete",
               u_score.dropped_old, u_score.orphan_answers, u_score.late_beats);
      if (u_score.orphan_answers == 0 || u_score.late_beats == 0)
         fail("delete: no answer or read data of a deleted queue arrived after its delete");
      if (u_score.dropped_old == 0)
         fail("delete: all eight completions staged behind hwr_ready at the delete were written");
      if (u_score.inst_posted[old_inst] == 0)
         fail("delete: victim queue never completed a command before its delete");

      // Timers across a delete. LATE's request must still come, and the create
      // of GONE right behind its delete must remove GONE's, which its new time
      // threshold would otherwise raise. The pair is tried again if the timer
      // round fell before the deletes had ended.
      msi_stall_pct = 0;
      for (int attempt = 0; ; attempt++) begin
         open_queue(LATE, 8, 8, 1'b0, 1'b1, 0);
         if (!served[GONE])
            open_queue(GONE, 8, 8, 1'b0, 1'b1, 1);
         send_coalesce(LATE, 255, 1);
         send_coalesce(GONE, 255, 1);
         ring(LATE, 1);
         ring(GONE, 1);
         wait_posted(LATE, rung[LATE], 3000);
         wait_posted(GONE, rung[GONE], 3000);
         written   = u_score.last_write[LATE];
         late_inst = inst_of(LATE);
         close_queue(LATE);
         close_queue(GONE);
         open_queue(GONE, 8, 8, 1'b0, 1'b1, 1);
         send_coalesce(GONE, 255, 1);
         deadline = cycle + 5000;
         while (u_score.queue_inst[GONE] != inst_of(GONE)) begin
            tick(1);
            check_by(deadline, $sformatf("delete: create of queue %0d behind its delete never taken", GONE));
         end

         wait_msi(LATE, written, window_latest(1) + 100, "delete: timer running across the delete");
         if (u_score.last_msi[LATE] > u_score.inst_settings_at[inst_of(GONE)] + 2 * ROUND_CYCLES)
            break;
         if (attempt > 0)
            fail("delete: the timer round fell inside the deletes twice");
         $display("delete: the timer round fell inside the deletes, trying again");
      end
      check_window("delete", 1, u_score.last_msi[LATE] - written);
      $display("delete: MSI-X for vector %0d %0d cycles after its delete ended", LATE,
               u_score.last_msi[LATE] - u_score.inst_closed_at[late_inst]);
      if (u_score.last_msi[LATE] > u_score.inst_closed_at[late_inst] + window_latest(1))
         fail($sformatf("delete: MSI-X for vector %0d more than %0d cycles after its delete ended",
                        LATE, window_latest(1)));

      wait_until(u_score.last_msi[LATE] + ROUND_CYCLES);
      if (u_score.last_msi[GONE] > u_score.inst_settings_at[inst_of(GONE)])
         fail($sformatf("delete: MSI-X for vector %0d from a timer that its create removed", GONE));
      send_coalesce(GONE, 0, 0);
      complete_one(GONE, written);
      drain(10000);

      parked_delete();
   endtask

   // ---- refetch -------------------------------------------------------------

   localparam int REFETCH_Q = 5;

   task automatic run_refetch();
      int step [3] = '{1, 5, 8};

      read_min        = 300;
      read_max        = 800;
      read_in_order   = 1'b0;
      read_interleave = 1'b1;
      answer_min      = 50;
      answer_max      = 250;
      hrq_stall_pct   = 20;
      head_margin     = 256;
      setup_assoc(1);
      open_queue(REFETCH_Q, 64, 64, 1'b0, 1'b1, 0);
      traffic = 1'b1;
      tick(20);

      for (int round = 0; round < 14; round++) begin
         for (int s = 0; s < 3; s++) begin
            while (sq_size[REFETCH_Q] - 1 - int'(rung[REFETCH_Q] - sq_head[REFETCH_Q]) < step[s])
               tick(1);
            ring(REFETCH_Q, step[s]);
            tick(roll(40));
         end
         tick(roll(300));
      end
      drain(20000);
      if (u_score.inst_rung[inst_of(REFETCH_Q)] != 14 * 14)
         fail("refetch: not every doorbell reached the engine");
   endtask

   // ---- exchanges -----------------------------------------------------------

   task automatic wait_open(int count, int limit, string what);
      longint deadline = cycle + limit;
      while (u_fc.open_count < count) begin
         tick(1);
         check_by(deadline, $sformatf("%s: %0d of %0d exchanges bound", what, u_fc.open_count, count));
      end
   endtask

   task automatic run_exchanges();
      read_min        = 20;
      read_max        = 100;
      read_in_order   = 1'b0;
      read_interleave = 1'b1;
      zero_pct        = 60;
      term_pct        = 10;
      setup_assoc(4);
      for (int q = 1; q <= 9; q++) begin
         open_queue(q, 512, 512, 1'b0, 1'b1, q % 4);
         batch_min[q] = 4;
         batch_max[q] = 16;
      end
      fc_hold = 1'b1;
      traffic = 1'b1;

      // Two queues run into their limit of 255 commands in flight. Their CQs
      // are not read, so only completions can wake them.
      for (int q = 1; q <= 2; q++) begin
         stalled[q] = 1'b1;
         budget[q]  = 300;
      end
      wait_open(510, 20000, "two queues");
      tick(500);
      for (int q = 1; q <= 2; q++)
         if (issued(q) != 255)
            fail($sformatf("exchanges: queue %0d issued %0d commands with none completed", q, issued(q)));

      for (int q = 3; q <= 9; q++)
         budget[q] = 240;
      wait_open(EXCHANGES, 40000, "first bind");
      tick(300);
      if (u_score.bound_count != EXCHANGES || u_fc.open_count != EXCHANGES)
         fail("exchanges: more than 2,048 exchanges bound");

      // Release all in random order under back-pressure, then bind all again
      // from the free list
      hwr_stall_pct = 25;
      msi_stall_pct = 20;
      u_fc.answer_held(3000);
      wait_issued(1, 300, 20000);
      wait_issued(2, 300, 20000);
      stalled[1] = 1'b0;
      stalled[2] = 1'b0;
      for (int q = 1; q <= 9; q++)
         budget[q] += 230;
      wait_open(EXCHANGES, 40000, "second bind");
      tick(300);
      drain(40000);
   endtask

   // ---- cqfull --------------------------------------------------------------

   // A low-class read while a high-class queue has waited 64 cycles with
   // entries rung and unread breaks the class order.
   logic class_watch = 1'b0;

   always @(posedge clk) begin
      int read_inst;
      int low;
      int n;
      if (class_watch && hrq_valid && hrq_ready && hrq_addr >= SQ_BASE) begin
         read_inst = int'((hrq_addr - SQ_BASE) >> SQ_SPAN);
         low       = u_score.inst_queue[read_inst];
         if (!high_class[low])
            foreach (active[i])
               if (high_class[active[i]] && served[active[i]]) begin
                  n = queue_inst[active[i]];
                  if (u_score.inst_fetched[n] < u_score.inst_rung[n] && u_score.inst_rung_at[n] + 64 < cycle)
                     fail($sformatf("low-class queue %0d read while high-class queue %0d waits with %0d entries rung",
                                    low, active[i], u_score.inst_rung[n] - u_score.inst_fetched[n]));
               end
      end
   end

   // Every queue number and association entry, high-class doorbells first.
   // Low-class queues get a CQ of 2, so each of them blocks after every
   // command and is woken by its CQ head doorbell.
   task automatic every_queue(logic odd_high, logic descending);
      int   q;
      int   blocker;
      logic high;

      setup_assoc(ASSOCS);
      for (int i = 0; i < QUEUES; i++) begin
         q    = descending ? QUEUES - 1 - i : i;
         high = (q % 2 == 1) == odd_high;
         open_queue(q, 16, high ? 16 : 2, high, 1'b1, (q + i) % ASSOCS);
      end
      while (dbc_fifo.size() > 0)
         tick(1);
      tick(20);

      class_watch = 1'b1;
      msi_bursts  = 1'b1;
      for (int i = 0; i < QUEUES; i++)
         if (high_class[i])
            ring(i, 8);
      for (int i = 0; i < QUEUES; i++)
         if (!high_class[i])
            ring(i, 5);
      drain(40000);

      // Idle queues rung while another queue is blocked
      blocker = 0;
      while (high_class[blocker])
         blocker++;
      stalled[blocker] = 1'b1;
      ring(blocker, 3);
      wait_issued(blocker, 1, 4000);
      tick(100);
      for (int i = 0; i < QUEUES; i++)
         if (i != blocker)
            ring(i, 1);
      drain(40000);
      class_watch = 1'b0;
      msi_bursts  = 1'b0;
   endtask

   // MSI-X order over a fixed pending set. Vectors 10 to 14 of a group are
   // raised one at a time and the rest of the group behind them, all with
   // msi_ready low. Up to four requests may already have been chosen when
   // msi_ready rises, and either way the order is 10 to 15 and then 0 to 9.
   int msi_log [$];

   always @(posedge clk)
      if (msi_valid && msi_ready)
         msi_log.push_back(int'(msi_vector));

   task automatic msi_order();
      int     want [$];
      longint deadline;

      read_min   = 20;
      read_max   = 20;
      answer_min = 20;
      answer_max = 20;
      for (int g = 0; g < 16; g++) begin
         msi_hold = 1'b1;
         for (int i = 10; i < 15; i++) begin
            ring(16 * g + i, 1);
            wait_posted(16 * g + i, rung[16 * g + i], 3000);
            tick(10);
         end
         for (int i = 0; i < 16; i++)
            if (i < 10 || i == 15)
               ring(16 * g + i, 1);
         for (int i = 0; i < 16; i++)
            wait_posted(16 * g + i, rung[16 * g + i], 3000);
         tick(20);

         want.delete();
         for (int i = 0; i < 16; i++)
            want.push_back(16 * g + (i + 10) % 16);
         msi_log.delete();
         msi_hold = 1'b0;
         deadline = cycle + 2000;
         while (msi_log.size() < 16) begin
            tick(1);
            check_by(deadline, $sformatf("cqfull: %0d of 16 MSI-X requests of group %0d", msi_log.size(), g));
         end
         tick(50);
         if (msi_log.size() != 16)
            fail($sformatf("cqfull: %0d MSI-X requests for 16 completions of group %0d", msi_log.size(), g));
         for (int i = 0; i < 16; i++)
            if (msi_log[i] != want[i])
               fail($sformatf("cqfull: MSI-X request %0d of group %0d for vector %0d, round robin gives %0d",
                              i, g, msi_log[i], want[i]));
      end
   endtask

   // Wakes of neighbouring queue numbers. Queue i ^ 1 has a CQ of 2 and two
   // entries, so its second fetch finds no credit and it blocks. Queue state
   // takes fetches ahead of decoder operations, so with CQ head doorbells of
   // queue i always waiting, one of them follows that fetch at once and its
   // wake reaches the arbiter with the blocked outcome. Only the queue's own
   // CQ head doorbell may wake it, and it must.
   task automatic neighbour_wakes();
      int     blocked;
      longint deadline;

      setup_assoc(ASSOCS);
      for (int q = 0; q < QUEUES; q++)
         open_queue(q, 8, 2, 1'b0, 1'b0, q % ASSOCS);
      while (dbc_fifo.size() > 0 || dbc_valid)
         tick(1);
      tick(20);

      for (int i = 0; i < QUEUES; i++) begin
         blocked = i ^ 1;
         ring(blocked, 2);
         for (int k = 0; k < 24; k++)
            send_head(i, int'(freed[i] % cq_size[i]));
         while (dbc_fifo.size() > 0 || dbc_valid)
            tick(1);
      end

      deadline = cycle + 4000;
      for (int q = 0; q < QUEUES; q++)
         while (posted(q) < 2) begin
            tick(1);
            check_by(deadline, $sformatf("cqfull: queue %0d completed %0d of 2 with a CQ of 2, its CQ head doorbell never woke it",
                                         q, posted(q)));
         end
      drain(10000);
   endtask

   localparam int STALLED = 9;
   localparam int LOW     = 40;

   task automatic run_cqfull();
      longint deadline;
      longint mark_cycle, mark_count;
      real    base_rate, stalled_rate;

      read_min        = 200;
      read_max        = 400;
      read_in_order   = 1'b0;
      read_interleave = 1'b1;
      answer_min      = 50;
      answer_max      = 200;
      setup_assoc(4);
      for (int q = 1; q <= 8; q++) begin
         open_queue(q, 64, 64, 1'b0, 1'b1, q % 4);
         batch_min[q] = 4;
         batch_max[q] = 8;
         budget[q]    = 4000;
      end
      open_queue(STALLED, 64, 16, 1'b0, 1'b1, 0);
      stalled[STALLED] = 1'b1;
      traffic          = 1'b1;

      // Baseline rate of the other queues
      tick(1500);
      mark_cycle = cycle;
      mark_count = u_score.issued_total;
      tick(2500);
      base_rate = real'(cycle - mark_cycle) / real'(u_score.issued_total - mark_count);

      // Same traffic beside a queue whose CQ fills and is never drained
      budget[STALLED] = 40;
      deadline        = cycle + 5000;
      while (posted(STALLED) < 15) begin
         tick(1);
         check_by(deadline, "cqfull: stalled queue never filled its CQ");
      end
      mark_cycle = cycle;
      mark_count = u_score.issued_total;
      tick(2500);
      stalled_rate = real'(cycle - mark_cycle) / real'(u_score.issued_total - mark_count);
      $display("cqfull: %0.2f cycles per command before the stall, %0.2f beside it", base_rate, stalled_rate);
      if (posted(STALLED) != 15)
         fail($sformatf("cqfull: stalled queue posted %0d completions into a CQ of 16", posted(STALLED)));
      if (stalled_rate > 1.25 * base_rate)
         fail($sformatf("cqfull: other queues slowed from %0.2f to %0.2f cycles per command beside a full CQ",
                        base_rate, stalled_rate));

      // Host drains the stalled CQ, the queue resumes
      for (int q = 1; q <= 8; q++)
         budget[q] = 0;
      stalled[STALLED] = 1'b0;
      wait_posted(STALLED, 40, 10000);
      drain(20000);

      // High-class queues blocked on full CQs beside a low-class queue
      for (int q = 20; q < 36; q++) begin
         open_queue(q, 16, 4, 1'b1, 1'b1, q % 4);
         stalled[q] = 1'b1;
         ring(q, 8);
      end
      deadline = cycle + 8000;
      for (int q = 20; q < 36; q++)
         while (posted(q) < 3) begin
            tick(1);
            check_by(deadline, $sformatf("cqfull: high-class queue %0d never filled its CQ", q));
         end
      tick(200);
      open_queue(LOW, 32, 32, 1'b0, 1'b1, 0);
      tick(20);
      ring(LOW, 16);
      deadline = cycle + 4000;
      while (posted(LOW) < 16) begin
         tick(1);
         check_by(deadline, $sformatf("cqfull: low-class queue completed %0d of 16 beside blocked high-class queues",
                                   posted(LOW)));
      end
      for (int q = 20; q < 36; q++)
         if (issued(q) != 3)
            fail($sformatf("cqfull: high-class queue %0d issued %0d commands with a CQ of 4", q, issued(q)));
      drain(20000);

      // Class order over all queue numbers, created in both orders with both class patterns
      quiet_reset();
      every_queue(1'b1, 1'b0);
      quiet_reset();
      every_queue(1'b0, 1'b1);
      msi_order();

      quiet_reset();
      neighbour_wakes();
   endtask

   // ---- terminate -----------------------------------------------------------

   task automatic run_terminate();
      read_min        = 30;
      read_max        = 200;
      read_in_order   = 1'b0;
      read_interleave = 1'b1;
      answer_min      = 50;
      answer_max      = 300;
      ftx_stall_pct   = 15;
      hwr_stall_pct   = 20;
      frx_idle_pct    = 5;
      setup_assoc(4);
      for (int q = 1; q <= 9; q++) begin
         open_queue(q, 512, 512, q == 1, 1'b1, 2);
         batch_min[q] = 4;
         batch_max[q] = 12;
         budget[q]    = 120;
      end
      traffic = 1'b1;
      tick(1500);

      // Remote port lost: answers stop, then every open exchange is terminated
      fc_hold = 1'b1;
      wait_open(600, 20000, "terminate");
      fc_terminate = 1'b1;
      u_fc.answer_held(1500);
      tick(2500);
      fc_terminate = 1'b0;

      // Every exchange must be free again
      fc_hold = 1'b1;
      for (int q = 1; q <= 9; q++)
         budget[q] += 240;
      wait_open(EXCHANGES, 40000, "terminate, rebind");
      drain(40000);
   endtask

   // ---- coalesce ------------------------------------------------------------

   localparam int COUNTED = 1;
   localparam int TIMED   = 2;
   localparam int EACH    = 3;
   localparam int SILENT  = 4;
   localparam int BOTH    = 5;
   localparam int LOWERED = 6;
   localparam int REACHED = 7;
   localparam int PASSED  = 8;
   localparam int STOPPED = 9;

   task automatic run_coalesce();
      int     changed [4] = '{LOWERED, REACHED, PASSED, STOPPED};
      longint started [4];
      longint written;
      longint round;
      longint rise;

      // Three timer units of waiting
      run_limit  = 3 * TIMER_UNIT + 20000;
      answer_min = 20;
      answer_max = 200;
      setup_assoc(2);
      open_queue(COUNTED, 32, 32, 1'b0, 1'b1, 0);
      open_queue(TIMED,   32, 32, 1'b0, 1'b1, 0);
      open_queue(EACH,    32, 32, 1'b0, 1'b1, 1);
      open_queue(SILENT,  32, 32, 1'b0, 1'b0, 1);
      open_queue(BOTH,    32, 32, 1'b0, 1'b1, 0);
      open_queue(LOWERED, 32, 32, 1'b0, 1'b1, 1);
      open_queue(REACHED, 32, 32, 1'b0, 1'b1, 1);
      open_queue(PASSED,  32, 32, 1'b0, 1'b1, 1);
      open_queue(STOPPED, 32, 32, 1'b0, 1'b1, 1);
      send_coalesce(COUNTED, 3, 255);
      send_coalesce(TIMED, 255, 1);
      send_coalesce(BOTH, 1, 1);
      send_coalesce(LOWERED, 255, 3);
      send_coalesce(REACHED, 255, 3);
      send_coalesce(PASSED, 255, 4);
      send_coalesce(STOPPED, 255, 2);
      traffic = 1'b1;
      tick(40);

      // PASSED's timer starts ahead of the first timer round
      complete_one(PASSED, started[2]);

      // Window at time threshold 1. Its request also marks a timer round, and
      // every queue's timer advances within one walker round of it, one unit apart.
      complete_one(TIMED, written);
      wait_msi(TIMED, written, window_latest(1) + 100, "coalesce: time threshold 1");
      check_window("coalesce", 1, u_score.last_msi[TIMED] - written);
      round = u_score.last_msi[TIMED];
      if (started[2] + ROUND_CYCLES + WINDOW_OFFSET < round)
         $display("coalesce: vector %0d timer past its new threshold at its settings packet", PASSED);
      else
         $display("coalesce: vector %0d timer at or past its new threshold at its settings packet", PASSED);

      // Window at time threshold 2, started just after the timer visit
      send_coalesce(TIMED, 255, 2);
      complete_one(TIMED, written);

      // Timers of the other settings cases, started once the round is over
      wait_until(round + ROUND_CYCLES);
      foreach (changed[i])
         if (changed[i] != PASSED)
            complete_one(changed[i], started[i]);

      // Back-to-back completions to one queue with a count threshold, and
      // counted traffic with back-pressure across the next timer round
      wait_until(round + TIMER_UNIT - 500);
      hwr_stall_pct = 40;
      msi_stall_pct = 30;
      fc_hold       = 1'b1;
      ring(COUNTED, 12);
      wait_issued(COUNTED, 12, 3000);
      answer_gap = 0;
      u_fc.answer_held(1);
      wait_posted(COUNTED, 12, 3000);
      fc_hold = 1'b0;
      ring(COUNTED, 8);
      budget[EACH]   = 60;
      budget[SILENT] = 30;
      budget[BOTH]   = 45;
      wait_posted(COUNTED, 20, 5000);
      drain(20000, 1'b0);
      $display("coalesce: counted traffic until %0d cycles after the timer round", cycle - round - TIMER_UNIT);
      if (u_score.msi_count[COUNTED] < 1)
         fail("coalesce: no MSI-X for the count threshold queue");
      hwr_stall_pct = 0;
      msi_stall_pct = 0;

      // Settings packets halfway between timer rounds, after one visit
      wait_until(round + TIMER_UNIT + TIMER_UNIT / 2);
      foreach (changed[i])
         if (u_score.msi_count[changed[i]] != 0)
            fail($sformatf("coalesce: MSI-X for vector %0d before its settings packet", changed[i]));
      send_coalesce(LOWERED, 255, 2);
      send_coalesce(REACHED, 255, 1);
      send_coalesce(PASSED, 255, 1);
      send_coalesce(STOPPED, 255, 0);

      wait_msi(TIMED, written, window_latest(2) + 100, "coalesce: time threshold 2");
      check_window("coalesce", 2, u_score.last_msi[TIMED] - written);
      // Visits of one queue are a unit apart, and the MSI-X scan adds the
      // spread of the due window
      rise = u_score.last_msi[TIMED] - round - 2 * TIMER_UNIT;
      $display("coalesce: timer request of vector %0d %0d cycles from two units after the first", TIMED, rise);
      if (rise < -(DUE_LATEST - DUE_EARLIEST) || rise > DUE_LATEST - DUE_EARLIEST)
         fail($sformatf("coalesce: timer requests of vector %0d %0d cycles off two units of %0d apart",
                        TIMED, rise, TIMER_UNIT));

      // The timer kept by the packet reaches the new threshold at the next
      // visit, or has already reached or passed it
      for (int i = 0; i < 3; i++) begin
         wait_msi(changed[i], started[i], round + 2 * TIMER_UNIT + ROUND_CYCLES + 100 - cycle,
                  "coalesce: settings packet while the timer runs");
         rise = u_score.last_msi[changed[i]] - round - 2 * TIMER_UNIT;
         $display("coalesce: vector %0d due %0d cycles from the timer round after its settings packet",
                  changed[i], rise);
         if (rise < -ROUND_CYCLES)
            fail($sformatf("coalesce: vector %0d due %0d cycles before the first timer round after its settings packet",
                           changed[i], -rise));
      end

      // Time threshold 0 stops the timer, and the next completion is due
      wait_until(round + 2 * TIMER_UNIT + 2 * ROUND_CYCLES);
      if (u_score.msi_count[STOPPED] != 0)
         fail($sformatf("coalesce: MSI-X for vector %0d from its timer after time threshold 0", STOPPED));
      complete_one(STOPPED, written);
      wait_msi(STOPPED, written, 1000, "coalesce: completion after time threshold 0");
      check_window("coalesce", 0, u_score.last_msi[STOPPED] - written);
      drain(10000);
   endtask

   // ---- vectors -------------------------------------------------------------

   localparam int VEC_WORDS = 1 + 7 * 32;

   logic [255:0] vec       [0:VEC_WORDS-1];
   logic [255:0] seen_iu   [$];
   logic [10:0]  seen_xid  [$];
   logic [1:0]   seen_port [$];
   logic [63:0]  seen_addr [$];
   logic [255:0] seen_data [$];
   logic [31:0]  seen_strb [$];

   always @(posedge clk) begin
      if (ftx_valid && ftx_ready) begin
         seen_iu.push_back(ftx_data);
         seen_xid.push_back(ftx_xid);
         seen_port.push_back(ftx_port);
      end
      if (hwr_valid && hwr_ready) begin
         seen_addr.push_back(hwr_addr);
         seen_data.push_back(hwr_data);
         seen_strb.push_back(hwr_strb);
      end
   end

   task automatic run_vectors();
      logic [255:0] setup;
      logic [511:0] entry;
      logic [127:0] want;
      logic [63:0]  addr;
      int           q, count, assoc, port, sq, cq, first;

      for (int i = 0; i < VEC_WORDS; i++)
         vec[i] = '0;
      $readmemh("tests/cases/iu_vectors.hex", vec);
      setup = vec[0];
      q     = int'(setup[7:0]);
      count = int'(setup[15:8]);
      assoc = int'(setup[20:16]);
      port  = int'(setup[25:24]);
      sq    = int'(setup[91:80]) + 1;
      cq    = int'(setup[107:96]) + 1;
      if (count < 1 || count > 32 || count >= sq || count >= cq)
         fail("vectors: tests/cases/iu_vectors.hex is missing or its setup word is invalid");

      // Beats are spaced so that no two entries wait for issue at once, which
      // keeps the IUs in entry order across tags.
      read_gap    = 2;
      fc_pause    = 1'b1;
      head_margin = 200;
      send_assoc(assoc, port, setup[79:32]);
      next_inst = 0;
      open_queue(q, sq, cq, 1'b0, 1'b1, assoc);
      for (int i = 0; i < count; i++) begin
         entry = {vec[2 + 2 * i], vec[1 + 2 * i]};
         u_host.put_entry(sq_base(0) + 64'(64 * i), entry);
         u_score.add_table_entry(0, i, entry);
      end
      seen_iu.delete();
      seen_xid.delete();
      seen_port.delete();
      seen_addr.delete();
      seen_data.delete();
      seen_strb.delete();
      rung[q] = count;
      send_tail(q, count % sq);
      traffic = 1'b1;

      // IUs in entry order on exchanges 0 upward
      wait_issued(q, count, 5000);
      for (int i = 0; i < count; i++) begin
         if (seen_xid[3 * i] != 11'(i) || seen_port[3 * i] != 2'(port))
            fail($sformatf("vectors: IU %0d on exchange %0d port %0d, expected exchange %0d port %0d",
                           i, seen_xid[3 * i], seen_port[3 * i], i, port));
         for (int b = 0; b < 3; b++)
            if (seen_iu[3 * i + b] != vec[2 * count + 1 + 3 * i + b]) begin
               first = 0;
               while (seen_iu[3 * i + b][8 * first +: 8] == vec[2 * count + 1 + 3 * i + b][8 * first +: 8])
                  first++;
               fail($sformatf("vectors: IU %0d byte %0d (%s) is %h, the model has %h", i, 32 * b + first,
                              iu_field(32 * b + first), seen_iu[3 * i + b][8 * first +: 8],
                              vec[2 * count + 1 + 3 * i + b][8 * first +: 8]));
            end
      end
      tick(200);

      // Responses in order, each waited for
      for (int i = 0; i < count; i++) begin
         u_fc.inject(11'(i), vec[6 * count + 1 + i][133:128], vec[5 * count + 1 + i]);
         wait_posted(q, i + 1, 1000);
         addr = cq_base(0) + 64'(16 * i);
         want = vec[6 * count + 1 + i][127:0];
         if (seen_addr[i] != addr)
            fail($sformatf("vectors: completion %0d written to %h, expected %h", i, seen_addr[i], addr));
         if (seen_strb[i] != (addr[4] ? 32'hFFFF_0000 : 32'h0000_FFFF))
            fail($sformatf("vectors: completion %0d strobes %h", i, seen_strb[i]));
         if ((addr[4] ? seen_data[i][255:128] : seen_data[i][127:0]) != want)
            fail($sformatf("vectors: completion %0d is %h, the model has %h", i,
                           addr[4] ? seen_data[i][255:128] : seen_data[i][127:0], want));
      end
      fc_pause = 1'b0;
      drain(5000);
   endtask

   // ---- stress --------------------------------------------------------------

   // A queue of n entries has n - 1 commands in flight, so tiny rings get
   // short budgets to keep the run time bounded.
   function automatic int stress_budget(int q);
      int depth;
      depth = (sq_size[q] < cq_size[q] ? sq_size[q] : cq_size[q]) - 1;
      return 5 + roll(10 * depth < 60 ? 10 * depth : 60);
   endfunction

   task automatic stress_queue(int q);
      int sizes [8] = '{2, 3, 4, 8, 16, 33, 64, 4096};
      int sq, cq;
      sq = sizes[roll(8)];
      cq = sizes[roll(7)];
      open_queue(q, sq, cq, roll(2) == 0, roll(8) != 0, roll(ASSOCS));
      if (roll(3) == 0)
         send_coalesce(q, roll(8), roll(2));
      batch_min[q] = 1;
      batch_max[q] = 1 + roll(8);
      budget[q]    = stress_budget(q);
   endtask

   function automatic logic listed(int q, int queues [$]);
      foreach (queues[i])
         if (queues[i] == q)
            return 1'b1;
      return 1'b0;
   endfunction

   task automatic run_stress();
      int queues [$];
      int q;
      int spare;

      read_min        = 1;
      read_max        = 800;
      read_in_order   = 1'b0;
      read_interleave = 1'b1;
      read_idle_pct   = 10;
      hrq_stall_pct   = 20;
      hwr_stall_pct   = 20;
      answer_min      = 1;
      answer_max      = 500;
      zero_pct        = 40;
      term_pct        = 15;
      odd_lengths     = 1'b1;
      ftx_stall_pct   = 20;
      frx_idle_pct    = 10;
      msi_stall_pct   = 30;
      msi_bursts      = 1'b1;
      dbc_idle_pct    = 10;
      ring_pct        = 30;
      setup_assoc(ASSOCS);

      for (int i = 0; i < 12 + roll(12); i++) begin
         q = 0;
         while (listed(q, queues))
            q = roll(QUEUES);
         queues.push_back(q);
         stress_queue(q);
      end
      traffic = 1'b1;

      for (int event_index = 0; event_index < 6; event_index++) begin
         tick(1000 + roll(2000));
         q = queues[roll(queues.size())];
         if (event_index == 3) begin
            reset_in_traffic(4 + roll(6), 1'b1);
            foreach (queues[i])
               stress_queue(queues[i]);
            continue;
         end
         case (roll(3))
            0: begin
               close_queue(q);
               stress_queue(q);
            end

            // Packets that the engine must drop
            1: begin
               if (sq_size[q] < 4096)
                  send_tail(q, 4095);
               if (cq_size[q] < 4096)
                  send_head(q, 4095);
               spare = roll(QUEUES);
               while (listed(spare, queues))
                  spare = roll(QUEUES);
               send_tail(spare, 1);
               send(64'h7000_0000_0000_0000, 1'b1);
               send({4'd0, 8'(q), 52'h1}, 1'b0);
               send({4'd0, 8'(q), 52'h1}, 1'b1);
               send({4'd2, 8'(q), 52'h0}, 1'b1);
            end

            default: foreach (queues[i])
               if (served[queues[i]])
                  budget[queues[i]] += stress_budget(queues[i]);
         endcase
      end
      drain(60000);
   endtask

   // ---- models --------------------------------------------------------------

   localparam int HELD_READ  = 1;
   localparam int HELD_WRITE = 2;
   localparam int RING_END   = 3;
   localparam int SHORT_LIFE = 4;
   localparam int NO_QUEUE   = 250;
   localparam int LIVE       = 1;
   localparam int CLOSED     = 3;

   int model_case = 0;

   // Three beats behind a delete: the port register takes two, so the third
   // transfers only once the delete has ended.
   task automatic delete_with_barrier(int q);
      longint deadline;
      int     inst;

      inst = inst_of(q);
      close_queue(q);
      for (int i = 0; i < 3; i++)
         send_tail(NO_QUEUE, i + 1);
      deadline = cycle + 200;
      while (u_score.inst_state[inst] == LIVE) begin
         tick(1);
         check_by(deadline, $sformatf("models: delete of queue %0d never reached the port", q));
      end
   endtask

   task automatic wait_deleted(int inst, int limit, string what);
      longint deadline = cycle + limit;
      while (u_score.inst_state[inst] != CLOSED) begin
         tick(1);
         check_by(deadline, $sformatf("models: %s: delete never ended", what));
      end
   endtask

   // SQ read still open at the delete
   task automatic held_read();
      int     inst;
      longint deadline;
      longint sent;

      read_hold = 1'b1;
      open_queue(HELD_READ, 3, 3, 1'b0, 1'b1, 0);
      inst = inst_of(HELD_READ);
      ring(HELD_READ, 2);
      deadline = cycle + 2000;
      while (u_score.inst_fetched[inst] < 2) begin
         tick(1);
         check_by(deadline, "models: held read: no read request for slots 0 and 1");
      end
      tick(20);

      delete_with_barrier(HELD_READ);
      sent = cycle;
      repeat (2000) begin
         tick(1);
         if (u_score.inst_state[inst] == CLOSED)
            fail($sformatf("models: held read: delete of queue %0d ended %0d cycles after it was sent, with its SQ read open",
                           HELD_READ, cycle - sent));
      end

      read_hold = 1'b0;
      wait_deleted(inst, 3000, "held read");
      if (u_host.pending_reads() != 0)
         fail("models: held read: delete ended before all beats of the open read arrived");
      tick(200);
      if (u_score.inst_issued[inst] != 0)
         fail($sformatf("models: held read: %0d IUs issued for the deleted queue", u_score.inst_issued[inst]));
   endtask

   // Completion entry waiting at hwr_ at the delete
   task automatic held_write();
      int     inst;
      longint deadline;
      longint sent;
      longint written;

      open_queue(HELD_WRITE, 4, 4, 1'b0, 1'b1, 1);
      inst     = inst_of(HELD_WRITE);
      hwr_hold = 1'b1;
      ring(HELD_WRITE, 3);
      wait_issued(HELD_WRITE, 3, 2000);
      deadline = cycle + 2000;
      while (!(hwr_valid && u_score.inst_answers[inst] == 3)) begin
         tick(1);
         check_by(deadline, "models: held write: no completion entry waiting at hwr_");
      end
      tick(20);

      delete_with_barrier(HELD_WRITE);
      sent = cycle;
      repeat (2000) begin
         tick(1);
         if (u_score.inst_state[inst] == CLOSED)
            fail($sformatf("models: held write: delete of queue %0d ended %0d cycles after it was sent, with its completion entry waiting at hwr_",
                           HELD_WRITE, cycle - sent));
      end

      hwr_hold = 1'b0;
      wait_deleted(inst, 3000, "held write");
      written = u_score.write_count[HELD_WRITE];
      if (written == 0)
         fail("models: held write: the entry waiting at hwr_ was never written");
      if (u_score.last_write[HELD_WRITE] >= u_score.inst_closed_at[inst])
         fail($sformatf("models: held write: write to the deleted CQ in cycle %0d, the delete ended in cycle %0d",
                        u_score.last_write[HELD_WRITE], u_score.inst_closed_at[inst]));
      tick(500);
      if (u_score.write_count[HELD_WRITE] != written)
         fail($sformatf("models: held write: %0d writes to the deleted CQ after the delete ended",
                        u_score.write_count[HELD_WRITE] - written));
      $display("models: held write: %0d of 3 completions written before the delete ended", written);
   endtask

   // Tag ending exactly at the ring end
   task automatic ring_end();
      int           inst;
      logic [127:0] entry;

      open_queue(RING_END, 3, 3, 1'b0, 1'b1, 2);
      inst = inst_of(RING_END);
      tick(20);
      ring(RING_END, 2);
      wait_posted(RING_END, 2, 2000);
      while (freed[RING_END] < 2 || dbc_fifo.size() > 0 || dbc_valid)
         tick(1);

      // Answer only once the tag at slot 2 has retired
      fc_hold = 1'b1;
      ring(RING_END, 1);
      wait_issued(RING_END, 3, 2000);
      tick(200);
      u_fc.answer_held(1);
      fc_hold = 1'b0;
      wait_posted(RING_END, 3, 2000);
      entry = u_host.cq_read(cq_base(inst) + 64'd32);
      if (entry[79:64] != 16'd0)
         fail($sformatf("models: ring end: completion after the tag at slot 2 reports SQ head %0d, expected 0",
                        entry[79:64]));

      // Fetching carries on from slot 0
      ring(RING_END, 2);
      wait_posted(RING_END, 5, 2000);
   endtask

   // Create and delete back to back, then a doorbell for the deleted queue
   task automatic short_life();
      int lives [$];
      int inst;

      for (int gap = 0; gap < 4; gap++) begin
         open_queue(SHORT_LIFE, 8, 8, 1'b0, 1'b1, 3);
         inst = inst_of(SHORT_LIFE);
         lives.push_back(inst);

         // Filler packets shift the delete by a few op slots
         for (int i = 0; i < gap; i++)
            send_assoc(31, 0, 48'h0);
         close_queue(SHORT_LIFE);
         for (int abs = 0; abs < 2; abs++)
            u_host.put_entry(sq_base(inst) + 64'(64 * abs), make_entry(inst, abs, seed));
         send_tail(SHORT_LIFE, 2);
      end
      tick(2000);

      // A fresh create must be taken and serve its own rings
      open_queue(SHORT_LIFE, 8, 8, 1'b0, 1'b1, 3);
      tick(20);
      ring(SHORT_LIFE, 4);
      wait_posted(SHORT_LIFE, 4, 3000);
      foreach (lives[i])
         if (u_score.inst_fetched[lives[i]] != 0)
            fail($sformatf("models: short life: %0d entries read for queue %0d after its delete",
                           u_score.inst_fetched[lives[i]], SHORT_LIFE));
   endtask

   // +case=N runs case N alone
   task automatic run_models();
      void'($value$plusargs("case=%d", model_case));
      head_margin = 200;
      setup_assoc(4);
      traffic = 1'b1;
      tick(20);

      if (model_case == 0 || model_case == 1)
         held_read();
      if (model_case == 0 || model_case == 2)
         held_write();
      if (model_case == 0 || model_case == 3)
         ring_end();
      if (model_case == 0 || model_case == 4)
         short_life();
      drain(10000);
   endtask

   // ---- sqhead --------------------------------------------------------------

   localparam int LONE        = 5;
   localparam int BUSY_FIRST  = 100;
   localparam int BUSY_COUNT  = 8;
   localparam int BUSY_ROUND  = 60;
   localparam int ROUNDS      = 12;

   task automatic run_sqhead();
      int           hold;
      int           release_after;
      int           room;
      int           slot;
      int           waiting;
      longint       released;
      logic [127:0] entry;

      read_min      = 1;
      read_max      = 20;
      read_in_order = 1'b0;
      answer_min    = 1;
      answer_max    = 10;
      zero_pct      = 45;
      term_pct      = 10;

      // The host rings a CQ head doorbell after every completion. Its decoder
      // operations then take the start slots that the completion writer
      // leaves free during a drain, and only the order of the engine
      // requests decides whether head advances get any.
      free_every = 1;

      // Association entry 0 is left at zero
      wait_until(u_score.reset_high + 1027);
      for (int q = BUSY_FIRST; q < BUSY_FIRST + BUSY_COUNT; q++)
         open_queue(q, 1024, 4096, 1'b0, 1'b1, 0);
      open_queue(LONE, 2, 16, 1'b0, 1'b1, 0);
      traffic = 1'b1;
      tick(50);

      for (int round = 0; round < ROUNDS; round++) begin
         for (int q = BUSY_FIRST; q < BUSY_FIRST + BUSY_COUNT; q++)
            ring(q, BUSY_ROUND);
         tick(50 + roll(251));

         // Completions pile up in staging behind hwr_ready
         hold          = 200 + roll(1301);
         release_after = 20 + roll((hold < 300 ? hold : 300) - 19);
         hwr_hold      = 1'b1;
         tick(hold - release_after);

         // Room only from the SQ head of the latest completion
         room = sq_size[LONE] - 1 - int'(rung[LONE] - sq_head[LONE]);
         if (room < 1)
            fail($sformatf("sqhead: round %0d: queue %0d SQ full by its reported head %0d, no entry can be written",
                           round, LONE, sq_head[LONE] % sq_size[LONE]));
         ring(LONE, 1);
         tick(release_after);
         waiting  = u_score.expected.size();
         released = u_score.cycle;
         hwr_hold = 1'b0;
         drain(20000);

         slot  = int'((rung[LONE] - 1) % sq_size[LONE]);
         entry = u_host.cq_read(cq_base(inst_of(LONE)) + 64'(16 * ((consumed[LONE] - 1) % cq_size[LONE])));
         $display("sqhead: round %0d: hwr_ready low %0d cycles, %0d completions waiting at its rise, queue %0d entry in SQ slot %0d issued %0d and written %0d cycles after it, completion SQ head %0d",
                  round, hold, waiting, LONE, slot,
                  u_score.entry_issued[entry_key(inst_of(LONE), rung[LONE] - 1)] - released,
                  u_score.last_write[LONE] - released, entry[79:64]);
         if (sq_head[LONE] != rung[LONE])
            fail($sformatf("sqhead: round %0d: queue %0d completion carries SQ head %0d, the slot of its own entry",
                           round, LONE, entry[79:64]));
      end

      $display("FIGURE sqhead_lag_max %0d", u_score.sqhead_lag_max);
   endtask

   // ==========================================================================
   // Run
   // ==========================================================================

   task automatic run_test(string name);
      case (name)
         "workload":  run_workload();
         "latency":   run_latency();
         "reset":     run_reset();
         "delete":    run_delete();
         "refetch":   run_refetch();
         "exchanges": run_exchanges();
         "cqfull":    run_cqfull();
         "terminate": run_terminate();
         "coalesce":  run_coalesce();
         "vectors":   run_vectors();
         "stress":    run_stress();
         "models":    run_models();
         "sqhead":    run_sqhead();
         default:     fail($sformatf("unknown test %s", name));
      endcase
   endtask

   initial begin
      int    seed_value;
      string names [$];
      string rest;
      int    comma;

      if ($value$plusargs("test=%s", test) == 0)
         test = "workload";
      seed_value = 1;
      void'($value$plusargs("seed=%d", seed_value));
      seed = mix(64'(seed_value) ^ 64'h6E71_6500);
      rng  = mix(seed ^ 64'h746F_70);
      u_host.reseed(seed);
      u_fc.reseed(seed);
      quiet_ports();

      start_reset(10);
      tick(8);

      // A run can hold several tests, separated by commas. Each later test
      // starts from a quiet reset with the port settings back at their defaults.
      names = {};
      rest  = test;
      while (rest.len() > 0) begin
         comma = 0;
         while (comma < rest.len() && rest[comma] != ",")
            comma++;
         names.push_back(rest.substr(0, comma - 1));
         rest = comma < rest.len() ? rest.substr(comma + 1, rest.len() - 1) : "";
      end

      foreach (names[n]) begin
         if (n > 0) begin
            quiet_ports();
            head_margin = 0;
            free_every  = 4;
            quiet_reset();
            traffic = 1'b0;
         end
         run_test(names[n]);
      end


      $display("%s: %0d commands issued, %0d completions written in %0d cycles",
               test, u_score.issued_total, u_score.posted_total, cycle);
      $display("%s: SQ head lag up to %0d cycles, bound %0d",
               test, u_score.sqhead_lag_max, u_score.sqhead_bound);
      $display("BENCH PASS");
      $finish;
   end

endmodule
