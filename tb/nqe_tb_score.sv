// ----------------------------------------------------------------------------
// nqe_tb_score.sv : scoreboard checking every nqe port transfer
// ----------------------------------------------------------------------------

module nqe_tb_score
   import nqe_tb_pkg::*;
#(
   parameter int SQHEAD_BOUND = 200
)
(
   input  logic         clk,
   input  logic [63:0]  seed,
   input  int           head_margin,

   input  logic         rst_n,
   input  logic [15:0]  scan_out,

   input  logic         hrq_valid,
   input  logic         hrq_ready,
   input  logic [63:0]  hrq_addr,
   input  logic [4:0]   hrq_tag,
   input  logic [2:0]   hrq_count,

   input  logic         hrd_valid,
   input  logic         hrd_ready,
   input  logic [4:0]   hrd_tag,

   input  logic         hwr_valid,
   input  logic         hwr_ready,
   input  logic [63:0]  hwr_addr,
   input  logic [255:0] hwr_data,
   input  logic [31:0]  hwr_strb,

   input  logic         ftx_valid,
   input  logic         ftx_ready,
   input  logic [255:0] ftx_data,
   input  logic         ftx_last,
   input  logic [10:0]  ftx_xid,
   input  logic [1:0]   ftx_port,

   input  logic         frx_valid,
   input  logic         frx_ready,
   input  logic [255:0] frx_data,
   input  logic         frx_last,
   input  logic [10:0]  frx_xid,
   input  logic [5:0]   frx_bytes,

   input  logic         dbc_valid,
   input  logic         dbc_ready,
   input  logic [63:0]  dbc_data,
   input  logic         dbc_last,

   input  logic         msi_valid,
   input  logic         msi_ready,
   input  logic [7:0]   msi_vector
);

   timeunit 1ns;
   timeprecision 1ps;

   localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

   // ==========================================================================
   // State
   // ==========================================================================

   // Queue instances: 0 unused, 1 live, 2 deleting, 3 closed
   localparam int LIVE     = 1;
   localparam int DELETING = 2;
   localparam int CLOSED   = 3;

   int     inst_state           [INSTANCES];
   int     inst_queue           [INSTANCES];
   int     inst_sq_size         [INSTANCES];
   int     inst_cq_size         [INSTANCES];
   int     inst_assoc           [INSTANCES];
   logic   inst_interrupts      [INSTANCES];
   logic   inst_strict          [INSTANCES];
   int     inst_count_threshold [INSTANCES];
   longint inst_rung            [INSTANCES];
   longint inst_fetched         [INSTANCES];
   longint inst_issued          [INSTANCES];
   longint inst_posted          [INSTANCES];
   longint inst_cq_head         [INSTANCES];
   longint inst_sq_head         [INSTANCES];
   longint inst_answers         [INSTANCES];
   longint inst_csn             [INSTANCES];
   longint inst_ready_to        [INSTANCES];
   longint inst_issued_to       [INSTANCES];
   longint inst_head_floor      [INSTANCES];
   int     inst_beats_after     [INSTANCES];
   longint inst_closed_at       [INSTANCES];
   longint inst_rung_at         [INSTANCES];
   longint inst_settings_at     [INSTANCES];
   int     inst_time_threshold  [INSTANCES];
   longint inst_done_to         [INSTANCES];
   longint inst_done_at         [INSTANCES];

   int     queue_inst            [QUEUES];
   int     queue_last_writer     [QUEUES];
   logic   queue_interrupts_seen [QUEUES];
   longint write_count           [QUEUES];
   longint msi_count             [QUEUES];
   longint last_write            [QUEUES];
   longint last_msi              [QUEUES];
   longint strict_writes         [QUEUES];
   longint strict_msis           [QUEUES];
   int     last_msi_number       [QUEUES];
   longint uncovered_from        [QUEUES];
   longint cover_by              [QUEUES];

   logic [47:0] assoc_id   [ASSOCS];
   logic [1:0]  assoc_port [ASSOCS];

   longint entry_ready  [longint];
   longint entry_issued [longint];
   logic   tag_end      [longint];
   longint entry_first  [longint];

   logic [511:0] table_entry [longint];
   longint       table_abs   [longint];
   int           table_inst  = -1;

   // Ends of the requests issued in full together with every older request
   // of their queue, and the cycle of the last IU among them
   longint done_end [INSTANCES][$];
   longint done_at  [INSTANCES][$];

   logic   tag_busy  [TAGS];
   int     tag_inst  [TAGS];
   longint tag_first [TAGS];
   int     tag_count [TAGS];
   int     tag_beats [TAGS];

   logic        xid_bound   [EXCHANGES];
   int          xid_inst    [EXCHANGES];
   logic [15:0] xid_cid     [EXCHANGES];
   int          fresh_next  = 0;
   int          bound_count = 0;
   int          free_ids    [$];

   typedef struct {
      int          inst;
      logic [15:0] cid;
      result_t     result;
      longint      cycle;
   } expect_t;

   expect_t expected [$];
   longint  msi_sent [$];
   int      msi_seen = 0;

   // Figures read by the test sequences
   longint cycle                  = 0;
   logic   armed                  = 1'b0;
   longint issued_total           = 0;
   longint posted_total           = 0;
   longint stale_answers          = 0;
   longint stale_beats            = 0;
   longint orphan_answers         = 0;
   longint late_beats             = 0;
   longint dropped_old            = 0;
   longint command_latency_max    = 0;
   longint completion_latency_max = 0;
   longint last_transfer          = 0;
   longint sqhead_lag_max         = 0;
   int     sqhead_bound           = SQHEAD_BOUND;

   // Reset window
   longint reset_low  = -100;
   longint reset_high = -100;
   logic   in_reset   = 1'b0;

   // Port tracking
   int          dbc_beats  = 0;
   logic [63:0] dbc_packet [0:2];
   int          deleting   [$];

   int           iu_beats    = 0;
   logic [255:0] iu_data     [0:2];
   logic [10:0]  iu_xid;
   logic [1:0]   iu_port;
   logic         iu_started  = 1'b0;
   longint       iu_start    = 0;
   logic         hwr_started = 1'b0;
   longint       hwr_start   = 0;
   logic         hrq_started = 1'b0;
   longint       hrq_start   = 0;
   logic         msi_started = 1'b0;

   logic         hrq_waiting = 1'b0;
   logic [71:0]  hrq_held;
   logic         hwr_waiting = 1'b0;
   logic [351:0] hwr_held;
   logic         ftx_waiting = 1'b0;
   logic [269:0] ftx_held;
   logic         msi_waiting = 1'b0;
   logic [7:0]   msi_held;

   initial begin
      void'($value$plusargs("sqhead_bound=%d", sqhead_bound));
      clear_all();
   end

   // ==========================================================================
   // Helpers
   // ==========================================================================

   task automatic fail(string what);
      bench_fail($sformatf("cycle %0d: %s", cycle, what));
   endtask

   task automatic clear_all();
      for (int n = 0; n < INSTANCES; n++) begin
         inst_state[n]     = 0;
         inst_queue[n]     = 0;
         inst_closed_at[n] = NEVER;
      end
      for (int q = 0; q < QUEUES; q++) begin
         queue_inst[q]            = -1;
         queue_last_writer[q]     = -1;
         queue_interrupts_seen[q] = 1'b0;
         write_count[q]           = 0;
         msi_count[q]             = 0;
         last_write[q]            = 0;
         last_msi[q]              = 0;
         strict_writes[q]         = 0;
         strict_msis[q]           = 0;
         uncovered_from[q]        = 0;
         cover_by[q]              = 0;
      end
      for (int a = 0; a < ASSOCS; a++) begin
         assoc_id[a]   = '0;
         assoc_port[a] = '0;
      end
      for (int t = 0; t < TAGS; t++)
         tag_busy[t] = 1'b0;
      for (int x = 0; x < EXCHANGES; x++)
         xid_bound[x] = 1'b0;
      fresh_next  = 0;
      bound_count = 0;
      free_ids.delete();
      expected.delete();
      msi_sent.delete();
      msi_seen = 0;
      deleting.delete();
      entry_ready.delete();
      entry_issued.delete();
      entry_first.delete();
      tag_end.delete();
      dbc_beats = 0;
      iu_beats  = 0;
   endtask

   function automatic int sq_inst(logic [63:0] addr);
      if (addr < SQ_BASE || addr >= SQ_BASE + (64'(INSTANCES) << SQ_SPAN))
         return -1;
      return int'((addr - SQ_BASE) >> SQ_SPAN);
   endfunction

   function automatic int cq_inst(logic [63:0] addr);
      if (addr < CQ_BASE || addr >= CQ_BASE + (64'(INSTANCES) << CQ_SPAN))
         return -1;
      return int'((addr - CQ_BASE) >> CQ_SPAN);
   endfunction

   function automatic logic [511:0] entry_of(int inst, longint abs);
      if (inst == table_inst)
         return table_entry[abs];
      return make_entry(inst, abs, seed);
   endfunction

   // Entries of the vector run carry no marker and are found by command ID
   task automatic add_table_entry(int inst, longint abs, logic [511:0] entry);
      table_inst       = inst;
      table_entry[abs] = entry;
      table_abs[longint'(entry[31:16])] = abs;
   endtask

   function automatic longint ring_advance(longint abs, int value, int size);
      return abs + longint'((value - int'(abs % size) + size) % size);
   endfunction

   // ==========================================================================
   // Doorbell and configuration packets
   // ==========================================================================

   task automatic take_packet(int beats);
      logic [3:0]  kind;
      int          q;
      int          n;
      logic [63:0] b0;

      b0   = dbc_packet[0];
      kind = b0[63:60];
      q    = int'(b0[59:52]);
      n    = queue_inst[q];

      if ((kind == 2 && beats != 3) || (kind != 2 && beats != 1) || kind > 5)
         return;

      case (kind)
         4'd0: if (n >= 0 && int'(b0[11:0]) < inst_sq_size[n]) begin
                  inst_rung[n]    = ring_advance(inst_rung[n], int'(b0[11:0]), inst_sq_size[n]);
                  inst_rung_at[n] = cycle;
               end

         4'd1: if (n >= 0 && int'(b0[11:0]) < inst_cq_size[n])
                  inst_cq_head[n] = ring_advance(inst_cq_head[n], int'(b0[11:0]), inst_cq_size[n]);

         4'd2: if (n < 0) begin
            n = sq_inst(dbc_packet[1]);
            if (n < 0 || dbc_packet[1][63:12] != sq_base(n) >> 12
                      || dbc_packet[2][63:12] != cq_base(n) >> 12)
               fail($sformatf("bench: create of queue %0d with rings outside the instance map", q));
            if (inst_state[n] != 0)
               fail($sformatf("bench: instance %0d created twice", n));
            inst_state[n]           = LIVE;
            inst_queue[n]           = q;
            inst_sq_size[n]         = int'(b0[11:0]) + 1;
            inst_cq_size[n]         = int'(b0[23:12]) + 1;
            inst_interrupts[n]      = b0[25];
            inst_assoc[n]           = int'(b0[30:26]);
            inst_strict[n]          = 1'b0;
            inst_count_threshold[n] = 0;
            inst_rung[n]            = 0;
            inst_fetched[n]         = 0;
            inst_issued[n]          = 0;
            inst_posted[n]          = 0;
            inst_cq_head[n]         = 0;
            inst_sq_head[n]         = 0;
            inst_answers[n]         = 0;
            inst_csn[n]             = 0;
            inst_ready_to[n]        = 0;
            inst_issued_to[n]       = 0;
            inst_head_floor[n]      = 0;
            inst_closed_at[n]       = NEVER;
            inst_rung_at[n]         = cycle;
            inst_settings_at[n]     = cycle;
            inst_time_threshold[n]  = 0;
            inst_done_to[n]         = 0;
            inst_done_at[n]         = 0;
            queue_inst[q]           = n;
            done_end[n].delete();
            done_at[n].delete();
            cover_by[q]             = 0;
            if (b0[25])
               queue_interrupts_seen[q] = 1'b1;
         end

         4'd3: if (n >= 0) begin
            inst_state[n]       = DELETING;
            inst_beats_after[n] = 0;
            deleting.push_back(n);
            queue_inst[q] = -1;
         end

         // The strict count rule holds only for a timer too long to expire
         // within a run, set before the queue's first completion.
         4'd4: if (n >= 0) begin
            inst_count_threshold[n] = int'(b0[7:0]);
            inst_time_threshold[n]  = int'(b0[15:8]);
            inst_settings_at[n]     = cycle;
            inst_strict[n]          = (b0[15:8] >= 8'd128) && inst_posted[n] == 0;
            strict_writes[q]        = write_count[q];
            strict_msis[q]          = msi_count[q];
            if (uncovered(q))
               cover_by[q] = b0[15:8] == 8'd0 ? 0 : cycle + window_latest(int'(b0[15:8]));
         end

         4'd5: begin
            assoc_id[b0[56:52]]   = b0[47:0];
            assoc_port[b0[56:52]] = b0[49:48];
         end

         default: ;
      endcase
   endtask

   // A delete has surely ended once three more beats have transferred,
   // because the port register takes at most two before dbc_ready falls.
   task automatic count_barrier();
      int n;
      for (int i = deleting.size() - 1; i >= 0; i--) begin
         n = deleting[i];
         inst_beats_after[n]++;
         if (inst_beats_after[n] >= 3) begin
            inst_state[n]     = CLOSED;
            inst_closed_at[n] = cycle;
            deleting.delete(i);
         end
      end
   endtask

   // ==========================================================================
   // Host reads
   // ==========================================================================

   task automatic take_request();
      int     n;
      int     slot;
      int     count;
      longint key;

      n     = sq_inst(hrq_addr);
      count = int'(hrq_count);

      if (hrq_addr[5:0] != 0 || count < 1 || count > 4)
         fail($sformatf("read request addr %h count %0d is malformed", hrq_addr, count));
      if (n < 0 || inst_state[n] == 0)
         fail($sformatf("read request addr %h is in no created SQ", hrq_addr));
      if (inst_state[n] == CLOSED && hrq_start >= inst_closed_at[n])
         fail($sformatf("read request for queue %0d started after its delete ended (instance %0d)",
                        inst_queue[n], n));
      if (tag_busy[hrq_tag])
         fail($sformatf("read tag %0d reused before all its beats arrived", hrq_tag));

      slot = int'((hrq_addr - sq_base(n)) >> 6);
      if (slot != int'(inst_fetched[n] % inst_sq_size[n]))
         fail($sformatf("queue %0d read from slot %0d, next unread slot is %0d",
                        inst_queue[n], slot, inst_fetched[n] % inst_sq_size[n]));
      if (slot + count > inst_sq_size[n])
         fail($sformatf("queue %0d read of %0d entries from slot %0d crosses the ring end (size %0d)",
                        inst_queue[n], count, slot, inst_sq_size[n]));
      if (inst_fetched[n] + count > inst_rung[n])
         fail($sformatf("queue %0d read of %0d entries from slot %0d passes the SQ tail (%0d rung, %0d read)",
                        inst_queue[n], count, slot, inst_rung[n], inst_fetched[n]));
      if (inst_fetched[n] + count - inst_cq_head[n] > inst_cq_size[n] - 1)
         fail($sformatf("queue %0d fetched %0d commands against CQ size %0d and %0d released slots",
                        inst_queue[n], inst_fetched[n] + count, inst_cq_size[n], inst_cq_head[n]));
      if (inst_fetched[n] + count - inst_answers[n] > 255)
         fail($sformatf("queue %0d has more than 255 commands in flight", inst_queue[n]));

      tag_busy[hrq_tag]  = 1'b1;
      tag_inst[hrq_tag]  = n;
      tag_first[hrq_tag] = inst_fetched[n];
      tag_count[hrq_tag] = count;
      tag_beats[hrq_tag] = 0;
      for (int k = 0; k < count; k++)
         entry_first[entry_key(n, inst_fetched[n] + k)] = inst_fetched[n];
      inst_fetched[n] += count;
      tag_end[entry_key(n, inst_fetched[n])] = 1'b1;
   endtask

   task automatic take_beat();
      int t;
      t = int'(hrd_tag);
      if (!tag_busy[t]) begin
         stale_beats++;
         return;
      end
      if (inst_state[tag_inst[t]] != LIVE)
         late_beats++;
      if (tag_beats[t] % 2 == 1)
         entry_ready[entry_key(tag_inst[t], tag_first[t] + tag_beats[t] / 2)] = cycle;
      tag_beats[t]++;
      if (tag_beats[t] == 2 * tag_count[t])
         tag_busy[t] = 1'b0;
   endtask

   // ==========================================================================
   // Command IUs
   // ==========================================================================

   task automatic take_iu();
      logic [767:0] iu;
      logic [767:0] want;
      logic [511:0] entry;
      int           n;
      longint       abs;
      longint       key;
      int           q;
      int           x;
      int           first;

      iu    = {iu_data[2], iu_data[1], iu_data[0]};
      entry = iu[24*8 +: 512];
      n     = -1;
      abs   = 0;

      if (table_inst >= 0 && table_abs.exists(longint'(entry[31:16]))
          && entry == table_entry[table_abs[longint'(entry[31:16])]]) begin
         n   = table_inst;
         abs = table_abs[longint'(entry[31:16])];
      end
      else if (entry[48*8 +: 16] == MARK && int'(entry[50*8 +: 16]) < INSTANCES) begin
         n   = int'(entry[50*8 +: 16]);
         abs = longint'(entry[52*8 +: 32]);
      end
      if (n < 0 || inst_state[n] == 0)
         fail($sformatf("IU on exchange %0d carries an entry of no created queue (bytes 24-31 %h)",
                        iu_xid, iu[24*8 +: 64]));

      q   = inst_queue[n];
      key = entry_key(n, abs);

      if (inst_state[n] == CLOSED && iu_start >= inst_closed_at[n])
         fail($sformatf("IU for entry %0d of queue %0d started after its delete ended", abs, q));
      if (abs >= inst_fetched[n] || !entry_ready.exists(key))
         fail($sformatf("IU for entry %0d of queue %0d before both of its beats arrived", abs, q));
      if (entry_issued.exists(key))
         fail($sformatf("entry %0d of queue %0d issued twice", abs, q));
      if (abs > entry_first[key] && !entry_issued.exists(key - 1))
         fail($sformatf("IU for entry %0d of queue %0d ahead of entry %0d of the same read request",
                        abs, q, abs - 1));

      // Byte map
      want = make_iu(entry_of(n, abs), assoc_id[inst_assoc[n]], q, 32'(inst_csn[n]));
      if (iu != want) begin
         first = 0;
         while (iu[8*first +: 8] == want[8*first +: 8])
            first++;
         fail($sformatf("IU of queue %0d entry %0d (CSN %0d): byte %0d (%s) is %h, expected %h",
                        q, abs, inst_csn[n], first, iu_field(first), iu[8*first +: 8], want[8*first +: 8]));
      end
      if (iu_port != assoc_port[inst_assoc[n]])
         fail($sformatf("IU of queue %0d on FC port %0d, association %0d names port %0d",
                        q, iu_port, inst_assoc[n], assoc_port[inst_assoc[n]]));

      // Exchange hand-out order
      x = int'(iu_xid);
      if (xid_bound[x])
         fail($sformatf("exchange %0d bound twice (queue %0d, still in flight)", x, q));
      if (fresh_next < EXCHANGES) begin
         if (x != fresh_next)
            fail($sformatf("exchange %0d handed out, the fresh-ID counter is at %0d", x, fresh_next));
         fresh_next++;
      end
      else begin
         if (free_ids.size() == 0 || free_ids[0] != x)
            fail($sformatf("exchange %0d handed out, the oldest released ID is %0d",
                           x, free_ids.size() ? free_ids[0] : -1));
         void'(free_ids.pop_front());
      end
      xid_bound[x] = 1'b1;
      xid_inst[x]  = n;
      xid_cid[x]   = entry[31:16];
      bound_count++;

      entry_issued[key] = cycle;
      inst_csn[n]++;
      inst_issued[n]++;
      issued_total++;

      if (iu_start - entry_ready[key] > command_latency_max)
         command_latency_max = iu_start - entry_ready[key];
   endtask

   // ==========================================================================
   // Responses
   // ==========================================================================

   task automatic take_answer();
      int      x;
      int      n;
      expect_t e;

      x = int'(frx_xid);
      if (!xid_bound[x]) begin
         stale_answers++;
         return;
      end

      xid_bound[x] = 1'b0;
      bound_count--;
      free_ids.push_back(x);
      n = xid_inst[x];
      if (inst_state[n] == LIVE || inst_state[n] == DELETING) begin
         e.inst   = n;
         e.cid    = xid_cid[x];
         e.result = response_result(frx_bytes, frx_data);
         e.cycle  = cycle;
         expected.push_back(e);
         inst_answers[n]++;
      end
      else begin
         orphan_answers++;
      end
   endtask

   // ==========================================================================
   // Completion writes
   // ==========================================================================

   task automatic take_write();
      logic [127:0] c;
      logic [127:0] other;
      int           n;
      int           q;
      int           slot;
      int           head;
      longint       head_abs;
      longint       bound;
      logic         phase;
      expect_t      e;

      n = cq_inst(hwr_addr);
      if (hwr_addr[3:0] != 0 || n < 0 || inst_state[n] == 0)
         fail($sformatf("host write to %h is in no created CQ", hwr_addr));

      q     = inst_queue[n];
      c     = hwr_addr[4] ? hwr_data[255:128] : hwr_data[127:0];
      other = hwr_addr[4] ? hwr_data[127:0] : hwr_data[255:128];
      if (hwr_strb != (hwr_addr[4] ? 32'hFFFF_0000 : 32'h0000_FFFF) || other != '0)
         fail($sformatf("host write to %h has strobes %h or data outside its lanes", hwr_addr, hwr_strb));

      // Response order, skipping completions that a delete may drop
      forever begin
         if (expected.size() == 0)
            fail($sformatf("completion for queue %0d CID %h with no response outstanding", q, c[111:96]));
         e = expected[0];
         if (e.inst == n && e.cid == c[111:96])
            break;
         if (inst_state[e.inst] == LIVE)
            fail($sformatf("completion for queue %0d CID %h, the oldest response is for queue %0d CID %h",
                           q, c[111:96], inst_queue[e.inst], e.cid));
         dropped_old++;
         void'(expected.pop_front());
      end
      void'(expected.pop_front());

      if (queue_last_writer[q] > n)
         fail($sformatf("write to the deleted ring of queue %0d after a write to its new ring", q));
      queue_last_writer[q] = n;

      slot  = int'((hwr_addr - cq_base(n)) >> 4);
      phase = ((inst_posted[n] / inst_cq_size[n]) % 2) == 0;
      if (slot != int'(inst_posted[n] % inst_cq_size[n]))
         fail($sformatf("queue %0d completion in CQ slot %0d, expected slot %0d", q, slot,
                        inst_posted[n] % inst_cq_size[n]));
      if (inst_posted[n] + 1 - inst_cq_head[n] > inst_cq_size[n] - 1)
         fail($sformatf("queue %0d completion overwrites a CQ slot the host has not released", q));
      if (c[112] != phase)
         fail($sformatf("queue %0d CQ slot %0d phase %0d, expected %0d", q, slot, c[112], phase));
      if (c[95:80] != 16'(q))
         fail($sformatf("queue %0d completion carries SQ ID %0d", q, c[95:80]));
      if (c[31:0] != e.result.dw0 || c[63:32] != e.result.dw1 || c[127:113] != e.result.status)
         fail($sformatf("queue %0d CID %h: DW0 %h DW1 %h status %h, expected %h %h %h",
                        q, c[111:96], c[31:0], c[63:32], c[127:113],
                        e.result.dw0, e.result.dw1, e.result.status));

      // SQ head: forward in ring order, at a tag end, never past missing data
      head = int'(c[79:64]);
      if (head >= inst_sq_size[n])
         fail($sformatf("queue %0d completion SQ head %0d beyond SQ size %0d", q, head, inst_sq_size[n]));
      head_abs = ring_advance(inst_sq_head[n], head, inst_sq_size[n]);
      while (entry_ready.exists(entry_key(n, inst_ready_to[n])))
         inst_ready_to[n]++;
      if (head_abs > inst_ready_to[n])
         fail($sformatf("queue %0d SQ head %0d passes entry %0d whose data has not arrived",
                        q, head, inst_ready_to[n] % inst_sq_size[n]));
      if (head_abs != inst_sq_head[n] && !tag_end.exists(entry_key(n, head_abs)))
         fail($sformatf("queue %0d SQ head %0d is not the end of a read request", q, head));
      if (head_margin > 0) begin
         while (entry_issued.exists(entry_key(n, inst_issued_to[n]))
                && entry_issued[entry_key(n, inst_issued_to[n])] + head_margin <= cycle) begin
            inst_issued_to[n]++;
            if (tag_end.exists(entry_key(n, inst_issued_to[n])))
               inst_head_floor[n] = inst_issued_to[n];
         end
         if (head_abs < inst_head_floor[n])
            fail($sformatf("queue %0d SQ head %0d, entries up to slot %0d were issued %0d cycles ago",
                           q, head, inst_head_floor[n] % inst_sq_size[n], head_margin));
      end
      // A queue being deleted is left out. Its tags turn stale and
      // retire without a head advance, so its head may stop anywhere.
      if (inst_state[n] == LIVE)
         check_lag(n, head_abs, e.cycle);
      inst_sq_head[n] = head_abs;

      // Latest rise of the request that covers this completion
      if (!uncovered(q)) begin
         uncovered_from[q] = cycle;
         cover_by[q]       = 0;
      end
      if (inst_interrupts[n]) begin
         if (inst_time_threshold[n] == 0)
            bound = cycle + DUE_LATEST;
         else
            bound = uncovered_from[q] + window_latest(inst_time_threshold[n]);
         if (bound > cover_by[q])
            cover_by[q] = bound;
      end

      inst_posted[n]++;
      posted_total++;
      write_count[q]++;
      last_write[q] = cycle;

      if (hwr_start - e.cycle > completion_latency_max)
         completion_latency_max = hwr_start - e.cycle;
   endtask

   // ==========================================================================
   // SQ head lag
   // ==========================================================================

   task automatic walk_issued(int n);
      longint key;
      forever begin
         key = entry_key(n, inst_done_to[n]);
         if (!entry_issued.exists(key))
            break;
         if (entry_issued[key] > inst_done_at[n])
            inst_done_at[n] = entry_issued[key];
         inst_done_to[n]++;
         if (tag_end.exists(entry_key(n, inst_done_to[n]))) begin
            done_end[n].push_back(inst_done_to[n]);
            done_at[n].push_back(inst_done_at[n]);
         end
      end
   endtask

   // The lag runs from the last IU of the oldest request that the head leaves
   // out to the response of the completion. A bound of 0 only measures it.
   // Terminations count like any other response, and a reset needs no care
   // because every create after it starts a new instance.
   task automatic check_lag(int n, longint head_abs, longint answered);
      longint lag;

      walk_issued(n);
      while (done_end[n].size() > 0 && done_end[n][0] <= head_abs) begin
         void'(done_end[n].pop_front());
         void'(done_at[n].pop_front());
      end
      if (done_end[n].size() == 0 || done_at[n][0] > answered)
         return;

      lag = answered - done_at[n][0];
      if (lag > sqhead_lag_max)
         sqhead_lag_max = lag;
      if (sqhead_bound > 0 && lag >= sqhead_bound)
         fail($sformatf("queue %0d SQ head %0d leaves out the request ending at slot %0d, whose IUs had all transferred %0d cycles before the response (bound %0d)",
                        inst_queue[n], head_abs % inst_sq_size[n], done_end[n][0] % inst_sq_size[n],
                        lag, sqhead_bound));
   endtask

   // ==========================================================================
   // Interrupts
   // ==========================================================================

   task automatic take_interrupt();
      int     v;
      int     n;
      int     other;
      longint chosen_after;
      v = int'(msi_vector);
      n = queue_inst[v];

      if (!queue_interrupts_seen[v])
         fail($sformatf("MSI-X for vector %0d, whose queue never had interrupts enabled", v));
      if (msi_count[v] + 1 > write_count[v])
         fail($sformatf("MSI-X %0d for vector %0d with only %0d completions written",
                        msi_count[v] + 1, v, write_count[v]));
      if (n >= 0 && inst_strict[n]
          && (msi_count[v] - strict_msis[v] + 1) * (inst_count_threshold[n] + 1) > write_count[v] - strict_writes[v])
         fail($sformatf("MSI-X %0d for vector %0d after %0d completions, count threshold %0d",
                        msi_count[v] - strict_msis[v] + 1, v, write_count[v] - strict_writes[v],
                        inst_count_threshold[n]));

      // Round robin. A request reaches the pin at most four requests after it
      // was chosen, so it was chosen after the transfer of the request four
      // places ahead of it. A vector due since before that transfer must be
      // served before this vector again. Only a completion written under
      // time threshold 0 makes its vector due at once.
      if (msi_count[v] > 0 && last_msi_number[v] >= 4) begin
         chosen_after = msi_sent[last_msi_number[v] - 4];
         for (int w = 0; w < QUEUES; w++) begin
            other = queue_inst[w];
            if (w != v && other >= 0 && inst_interrupts[other] && inst_time_threshold[other] == 0
                && last_write[w] > inst_settings_at[other] && last_msi[w] < last_write[w]
                && last_write[w] + 64 < chosen_after)
               fail($sformatf("MSI-X for vector %0d twice while vector %0d waited from cycle %0d",
                              v, w, last_write[w]));
         end
      end
      last_msi_number[v] = msi_seen++;
      msi_count[v]++;
      last_msi[v] = cycle;
   endtask

   function automatic logic uncovered(int v);
      return write_count[v] > 0 && last_msi[v] <= last_write[v];
   endfunction

   // Latest cycle by which a running timer must raise its request, 0 if none
   function automatic longint timer_deadline();
      longint latest = 0;
      for (int v = 0; v < QUEUES; v++)
         if (uncovered(v) && cover_by[v] > latest)
            latest = cover_by[v];
      return latest;
   endfunction

   // Vector that still has a completion written after its last MSI-X
   function automatic int uncovered_vector();
      int n;
      for (int v = 0; v < QUEUES; v++) begin
         n = queue_inst[v];
         if (n >= 0 && inst_interrupts[n] && uncovered(v))
            return v;
      end
      return -1;
   endfunction

   // First reason why the engine is not idle and complete
   function automatic string unfinished();
      for (int n = 0; n < INSTANCES; n++) begin
         if (inst_state[n] != LIVE)
            continue;
         if (inst_issued[n] != inst_rung[n])
            return $sformatf("queue %0d issued %0d of %0d rung entries", inst_queue[n], inst_issued[n], inst_rung[n]);
         if (inst_posted[n] != inst_rung[n])
            return $sformatf("queue %0d completed %0d of %0d rung entries", inst_queue[n], inst_posted[n], inst_rung[n]);
      end
      if (bound_count != 0)
         return $sformatf("%0d exchanges still bound", bound_count);
      foreach (expected[i])
         if (inst_state[expected[i].inst] == LIVE)
            return $sformatf("completion for queue %0d CID %h not written",
                             inst_queue[expected[i].inst], expected[i].cid);
      for (int t = 0; t < TAGS; t++)
         if (tag_busy[t])
            return $sformatf("read tag %0d still waits for data", t);
      return "";
   endfunction

   // ==========================================================================
   // Monitor
   // ==========================================================================

   always @(posedge clk) begin
      logic quiet_ready;
      logic quiet_valid;

      cycle++;

      // Reset window, in cycles L (first low) and H (first high again)
      if (!rst_n && !in_reset) begin
         in_reset  = 1'b1;
         reset_low = cycle;
      end
      else if (rst_n && in_reset) begin
         in_reset   = 1'b0;
         reset_high = cycle;
      end
      if (cycle == reset_low + 3) begin
         clear_all();
         armed = 1'b1;
      end

      if (armed) begin
         quiet_ready = cycle >= reset_low + 3 && (in_reset || cycle <= reset_high + 2);
         quiet_valid = cycle >= reset_low + 3 && (in_reset || cycle <= reset_high + 3);
         if (quiet_ready && (hrd_ready || frx_ready || dbc_ready))
            fail($sformatf("ready output high in reset (hrd %0d frx %0d dbc %0d)",
                           hrd_ready, frx_ready, dbc_ready));
         if (quiet_valid && (hrq_valid || hwr_valid || ftx_valid || msi_valid))
            fail($sformatf("valid output high in reset (hrq %0d hwr %0d ftx %0d msi %0d)",
                           hrq_valid, hwr_valid, ftx_valid, msi_valid));
         if (!in_reset && cycle == reset_high + 3 && !(hrd_ready && frx_ready && dbc_ready))
            fail($sformatf("ready outputs not all high in the third cycle after reset (hrd %0d frx %0d dbc %0d)",
                           hrd_ready, frx_ready, dbc_ready));
         if (hrq_valid && cycle >= reset_low + 3 && (in_reset || cycle <= reset_high + 1026))
            fail($sformatf("read request %0d cycles after the reset ended", cycle - reset_high));
      end

      // Valid held with its data until the transfer
      if (armed && !in_reset && cycle > reset_high + 3) begin
         if (hrq_waiting && (!hrq_valid || hrq_held != {hrq_addr, hrq_tag, hrq_count}))
            fail("hrq_ changed or dropped before its transfer");
         if (hwr_waiting && (!hwr_valid || hwr_held != {hwr_addr, hwr_data, hwr_strb}))
            fail("hwr_ changed or dropped before its transfer");
         if (ftx_waiting && (!ftx_valid || ftx_held != {ftx_data, ftx_last, ftx_xid, ftx_port}))
            fail("ftx_ changed or dropped before its transfer");
         if (msi_waiting && (!msi_valid || msi_held != msi_vector))
            fail("msi_ changed or dropped before its transfer");
      end
      hrq_waiting = hrq_valid && !hrq_ready;
      hrq_held    = {hrq_addr, hrq_tag, hrq_count};
      hwr_waiting = hwr_valid && !hwr_ready;
      hwr_held    = {hwr_addr, hwr_data, hwr_strb};
      ftx_waiting = ftx_valid && !ftx_ready;
      ftx_held    = {ftx_data, ftx_last, ftx_xid, ftx_port};
      msi_waiting = msi_valid && !msi_ready;
      msi_held    = msi_vector;

      if (armed && !(cycle >= reset_low + 3 && (in_reset || cycle <= reset_high + 2))) begin

         // Doorbells and configuration
         if (dbc_valid && dbc_ready) begin
            count_barrier();
            if (dbc_beats < 3)
               dbc_packet[dbc_beats] = dbc_data;
            dbc_beats++;
            if (dbc_last) begin
               take_packet(dbc_beats);
               dbc_beats = 0;
            end
            last_transfer = cycle;
         end

         // Read requests
         if (hrq_valid && !hrq_started) begin
            hrq_started = 1'b1;
            hrq_start   = cycle;
         end
         if (hrq_valid && hrq_ready) begin
            take_request();
            hrq_started   = 1'b0;
            last_transfer = cycle;
         end

         // Read data
         if (hrd_valid && hrd_ready) begin
            take_beat();
            last_transfer = cycle;
         end

         // Command IUs
         if (ftx_valid && iu_beats == 0 && !iu_started) begin
            iu_started = 1'b1;
            iu_start   = cycle;
         end
         if (ftx_valid && ftx_ready) begin
            if (iu_beats == 0) begin
               iu_xid  = ftx_xid;
               iu_port = ftx_port;
            end
            else if (ftx_xid != iu_xid || ftx_port != iu_port)
               fail($sformatf("IU beat %0d on exchange %0d port %0d, beat 0 had %0d port %0d",
                              iu_beats, ftx_xid, ftx_port, iu_xid, iu_port));
            if (ftx_last != (iu_beats == 2))
               fail($sformatf("ftx_last %0d on IU beat %0d", ftx_last, iu_beats));
            iu_data[iu_beats] = ftx_data;
            iu_beats++;
            if (iu_beats == 3) begin
               take_iu();
               iu_beats   = 0;
               iu_started = 1'b0;
            end
            last_transfer = cycle;
         end

         // Responses
         if (frx_valid && frx_ready) begin
            if (frx_last)
               take_answer();
            last_transfer = cycle;
         end

         // Completion writes
         if (hwr_valid && !hwr_started) begin
            hwr_started = 1'b1;
            hwr_start   = cycle;
         end
         if (hwr_valid && hwr_ready) begin
            take_write();
            hwr_started   = 1'b0;
            last_transfer = cycle;
         end

         // Interrupts
         if (msi_valid && !msi_started) begin
            msi_started = 1'b1;
            take_interrupt();
         end
         if (msi_valid && msi_ready) begin
            msi_sent.push_back(cycle);
            msi_started   = 1'b0;
            last_transfer = cycle;
         end
      end
      else begin
         iu_started  = 1'b0;
         hwr_started = 1'b0;
         hrq_started = 1'b0;
         msi_started = 1'b0;
      end
   end

endmodule
