// ----------------------------------------------------------------------------
// nqe_queue_state.sv : queue words and their read-modify-write pipeline
// ----------------------------------------------------------------------------

module nqe_queue_state (
   input  logic         clk,
   input  logic         rst,
   input  logic         scan_en,

   input  logic         qs_op_valid,
   output logic         qs_op_ready,
   input  logic [1:0]   qs_op_kind,
   input  logic [7:0]   qs_op_queue,
   input  logic [11:0]  qs_op_value,
   input  logic [11:0]  qs_op_sq_size,
   input  logic [11:0]  qs_op_cq_size,
   input  logic         qs_op_class,
   input  logic         qs_op_ie,
   input  logic [4:0]   qs_op_assoc,
   input  logic [51:0]  qs_op_sq_base,
   input  logic [51:0]  qs_op_cq_base,

   input  logic         fetch_req_valid,
   output logic         fetch_req_ready,
   input  logic [7:0]   fetch_req_queue,
   input  logic [11:0]  fetch_req_point,
   input  logic         fetch_req_from_head,
   output logic         fetch_rsp_valid,
   output logic [2:0]   fetch_rsp_count,
   output logic [11:0]  fetch_rsp_start,
   output logic [63:0]  fetch_rsp_addr,
   output logic [1:0]   fetch_rsp_outcome,
   output logic [4:0]   fetch_rsp_assoc,

   input  logic         head_req_valid,
   output logic         head_req_ready,
   input  logic [7:0]   head_req_queue,
   input  logic [11:0]  head_req_value,

   input  logic         slot_req_valid,
   output logic         slot_req_ready,
   input  logic [7:0]   slot_req_queue,
   output logic         slot_rsp_valid,
   output logic         slot_rsp_drop,
   output logic [63:0]  slot_rsp_addr,
   output logic         slot_rsp_phase,
   output logic [11:0]  slot_rsp_sq_head,
   output logic         slot_rsp_ie,

   output logic         pend_valid,
   output logic [7:0]   pend_queue,
   output logic         wake_valid,
   output logic [7:0]   wake_queue
);

   localparam logic [1:0] KIND_SQ_TAIL = 2'd0;
   localparam logic [1:0] KIND_CQ_HEAD = 2'd1;
   localparam logic [1:0] KIND_CREATE  = 2'd2;
   localparam logic [1:0] KIND_DELETE  = 2'd3;

   localparam logic [1:0] OUTCOME_DONE    = 2'd0;
   localparam logic [1:0] OUTCOME_REARM   = 2'd1;
   localparam logic [1:0] OUTCOME_BLOCKED = 2'd2;

   // ==========================================================================
   // Request select
   // ==========================================================================

   // Ops start on even cycles (read_slot high) and write back on odd ones.
   logic read_slot;
   logic qs_busy;

   always_ff @(posedge clk) begin
      if (rst)
         read_slot <= 1'b0;
      else
         read_slot <= !read_slot;
   end

   // A decoder op that has lost one start slot takes the next, so doorbells
   // still flow when the completion path fills every slot. No op starts
   // while a create is in the pipeline, so the base word needs no forwarding.
   logic qs_first;

   wire engine_turn = read_slot && !qs_first && !qs_busy;
   wire qs_turn     = read_slot && !qs_busy && (qs_first || (!slot_req_valid && !head_req_valid && !fetch_req_valid));

   // A head advance goes first, so that a retired tag moves the SQ head
   // within a few start slots even while the completion writer has a slot
   // request at every slot, and the completions posted after it carry the
   // new head. Head advances come at most one per retired tag.
   wire take_head   = engine_turn && head_req_valid;
   wire take_slot   = engine_turn && !head_req_valid && slot_req_valid;
   wire take_fetch  = engine_turn && !head_req_valid && !slot_req_valid && fetch_req_valid;
   wire take_qs     = qs_turn && qs_op_valid && qs_op_kind != KIND_DELETE;
   wire take_delete = qs_turn && qs_op_valid && qs_op_kind == KIND_DELETE;
   wire take        = take_slot || take_head || take_fetch || take_qs;

   // A create keeps its inputs held through the pipeline and transfers in
   // its write cycle, so its fields need no registers here. Doorbells and
   // deletes transfer when they are taken.
   logic qs_done;

   assign head_req_ready  = engine_turn;
   assign slot_req_ready  = engine_turn && !head_req_valid;
   assign fetch_req_ready = engine_turn && !head_req_valid && !slot_req_valid;
   assign qs_op_ready     = qs_done || (qs_turn && qs_op_kind != KIND_CREATE);

   always_ff @(posedge clk) begin
      if (rst) begin
         qs_busy  <= 1'b0;
         qs_first <= 1'b0;
      end
      else begin
         if (take_qs && qs_op_kind == KIND_CREATE)
            qs_busy <= 1'b1;
         else if (qs_done)
            qs_busy <= 1'b0;
         if (read_slot)
            qs_first <= qs_op_valid && !qs_busy && !qs_turn;
      end
   end

   logic [7:0] take_queue;

   always_comb begin
      if (qs_first)
         take_queue = qs_op_queue;
      else if (head_req_valid)
         take_queue = head_req_queue;
      else if (slot_req_valid)
         take_queue = slot_req_queue;
      else if (fetch_req_valid)
         take_queue = fetch_req_queue;
      else
         take_queue = qs_op_queue;
   end

   // ==========================================================================
   // Op registers
   // ==========================================================================

   // One set serves the capture and compute stages, because ops are at
   // least two cycles apart.
   logic        stage_capture;
   logic        stage_compute;
   logic        op_slot;
   logic        op_head;
   logic        op_fetch;
   logic        op_sq_tail;
   logic        op_cq_head;
   logic        op_create;
   logic [7:0]  op_queue;
   logic [11:0] op_value;
   logic        op_from_head;

   always_ff @(posedge clk) begin
      if (rst) begin
         stage_capture <= 1'b0;
         stage_compute <= 1'b0;
      end
      else begin
         stage_capture <= take;
         stage_compute <= stage_capture;
      end

      if (take) begin
         op_slot      <= take_slot;
         op_head      <= take_head;
         op_fetch     <= take_fetch;
         op_sq_tail   <= take_qs && qs_op_kind == KIND_SQ_TAIL;
         op_cq_head   <= take_qs && qs_op_kind == KIND_CQ_HEAD;
         op_create    <= take_qs && qs_op_kind == KIND_CREATE;
         op_queue     <= take_queue;
         op_from_head <= fetch_req_from_head;
         if (take_head)
            op_value <= head_req_value;
         else if (take_fetch)
            op_value <= fetch_req_point;
         else
            op_value <= qs_op_value;
      end
   end

   // ==========================================================================
   // SRAMs
   // ==========================================================================

   logic         write_stage;
   logic [7:0]   write_queue;
   logic         write_base;
   logic         write_sq;
   logic         write_cq;
   logic [31:0]  write_sq_word;
   logic [33:0]  write_cq_word;

   logic [127:0] base_rdata;
   logic [31:0]  sq_rdata;
   logic [33:0]  cq_rdata;

   wire [7:0] sram_addr = write_stage ? write_queue : take_queue;

   wire read_base = take_slot || take_head || take_fetch || (take_qs && qs_op_kind != KIND_CREATE);
   wire read_sq   = take_slot || take_head || take_fetch || (take_qs && qs_op_kind == KIND_SQ_TAIL);
   wire read_cq   = take_slot || take_fetch || (take_qs && qs_op_kind == KIND_CQ_HEAD);

   nqe_sram_256x128 u_sram_base (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (read_base || (write_stage && write_base)),
      .we      (write_stage),
      .addr    (sram_addr),
      .wdata   ({qs_op_cq_size, qs_op_sq_size, qs_op_cq_base, qs_op_sq_base}),
      .rdata   (base_rdata)
   );

   nqe_sram_256x32 u_sram_sq (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (read_sq || (write_stage && write_sq)),
      .we      (write_stage),
      .addr    (sram_addr),
      .wdata   (write_sq_word),
      .rdata   (sq_rdata)
   );

   nqe_sram_256x34 u_sram_cq (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (read_cq || (write_stage && write_cq)),
      .we      (write_stage),
      .addr    (sram_addr),
      .wdata   (write_cq_word),
      .rdata   (cq_rdata)
   );

   // ==========================================================================
   // Capture stage
   // ==========================================================================

   logic [255:0] created;
   logic [127:0] base_word;
   logic [31:0]  sq_captured;
   logic [33:0]  cq_captured;
   logic         op_created;
   logic         forward_sq;
   logic         forward_cq;

   always_ff @(posedge clk) begin
      if (stage_capture) begin
         base_word   <= base_rdata;
         sq_captured <= sq_rdata;
         cq_captured <= cq_rdata;
         op_created  <= created[op_queue];
         forward_sq  <= write_sq && write_queue == op_queue;
         forward_cq  <= write_cq && write_queue == op_queue;
      end
   end

   // ==========================================================================
   // Compute stage
   // ==========================================================================

   // Only the SQ and CQ words are forwarded, as the base word changes only at
   // a create.
   wire [31:0] sq_word = forward_sq ? write_sq_word : sq_captured;
   wire [33:0] cq_word = forward_cq ? write_cq_word : cq_captured;

   wire [51:0] sq_base     = base_word[51:0];
   wire [51:0] cq_base     = base_word[103:52];
   wire [11:0] sq_last     = base_word[115:104];
   wire [11:0] cq_last     = base_word[127:116];
   wire [11:0] sq_tail     = sq_word[11:0];
   wire [11:0] sq_head     = sq_word[23:12];
   wire [4:0]  assoc       = sq_word[29:25];
   wire [11:0] cq_tail     = cq_word[11:0];
   wire [11:0] cq_head     = cq_word[23:12];
   wire        phase       = cq_word[24];
   wire        ie          = cq_word[25];
   wire [7:0]  outstanding = cq_word[33:26];

   // ---- Entries available from the fetch point -----------------------------
   // Every candidate is computed side by side and the first non-negative one
   // is taken, to keep the wrap compare off the count path.
   wire signed [14:0] tail_s    = $signed({3'b000, sq_tail});
   wire signed [14:0] head_s    = $signed({3'b000, sq_head});
   wire signed [14:0] point_s   = $signed({3'b000, op_value});
   wire signed [14:0] sq_size_s = $signed({3'b000, sq_last}) + 15'sd1;
   wire signed [14:0] cq_size_s = $signed({3'b000, cq_last}) + 15'sd1;

   wire signed [14:0] from_head        = tail_s - head_s;
   wire signed [14:0] from_head_wrap   = tail_s - head_s + sq_size_s;
   wire signed [14:0] from_point       = tail_s - point_s;
   wire signed [14:0] from_point_wrap1 = tail_s - point_s + sq_size_s;
   wire signed [14:0] from_point_wrap2 = tail_s - point_s + sq_size_s + sq_size_s;

   logic signed [14:0] avail;

   always_comb begin
      if (op_from_head)
         avail = from_head[14] ? from_head_wrap : from_head;
      else if (!from_point[14])
         avail = from_point;
      else if (!from_point_wrap1[14])
         avail = from_point_wrap1;
      else
         avail = from_point_wrap2;
   end

   // ---- Entries to the end of the ring -------------------------------------
   wire signed [14:0] end_head       = sq_size_s - head_s;
   wire signed [14:0] end_point      = sq_size_s - point_s;
   wire signed [14:0] end_point_wrap = sq_size_s - point_s + sq_size_s;

   logic signed [14:0] to_end;

   always_comb begin
      if (op_from_head)
         to_end = end_head;
      else if (end_point > 15'sd0)
         to_end = end_point;
      else
         to_end = end_point_wrap;
   end

   // ---- CQ credit ----------------------------------------------------------
   wire signed [14:0] cq_head_s     = $signed({3'b000, cq_head});
   wire signed [14:0] cq_tail_s     = $signed({3'b000, cq_tail});
   wire signed [14:0] outstanding_s = $signed({7'd0, outstanding});
   wire signed [14:0] credit_flat   = cq_head_s - cq_tail_s - 15'sd1 - outstanding_s;
   wire signed [14:0] credit_wrap   = cq_head_s - cq_tail_s - 15'sd1 + cq_size_s - outstanding_s;
   wire signed [14:0] credit        = cq_head > cq_tail ? credit_flat : credit_wrap;

   // ---- Count --------------------------------------------------------------
   logic [4:1] count_at_least;

   always_comb begin
      for (int k = 1; k <= 4; k++) begin
         count_at_least[k] = op_created
                          && avail >= 15'(k)
                          && to_end >= 15'(k)
                          && credit >= 15'(k)
                          && outstanding <= 8'(255 - k);
      end
   end

   logic [2:0] count;
   logic [7:0] outstanding_fetch;

   always_comb begin
      if (count_at_least[4]) begin
         count             = 3'd4;
         outstanding_fetch = outstanding + 8'd4;
      end
      else if (count_at_least[3]) begin
         count             = 3'd3;
         outstanding_fetch = outstanding + 8'd3;
      end
      else if (count_at_least[2]) begin
         count             = 3'd2;
         outstanding_fetch = outstanding + 8'd2;
      end
      else if (count_at_least[1]) begin
         count             = 3'd1;
         outstanding_fetch = outstanding + 8'd1;
      end
      else begin
         count             = 3'd0;
         outstanding_fetch = outstanding;
      end
   end

   logic [1:0] outcome;

   always_comb begin
      if (!op_created || avail == 15'sd0 || avail == $signed({12'd0, count}))
         outcome = OUTCOME_DONE;
      else if (count == 3'd0)
         outcome = OUTCOME_BLOCKED;
      else
         outcome = OUTCOME_REARM;
   end

   // ---- Start slot and CQ entry address ------------------------------------
   // A fetch point or a retired tag end equal to the SQ size wraps to 0.
   wire        value_wraps   = op_value > sq_last;
   wire [11:0] value_wrapped = value_wraps ? op_value - sq_last - 12'd1 : op_value;
   wire [11:0] start         = op_from_head ? sq_head : value_wrapped;

   wire [63:0] slot_addr = {cq_base + {48'd0, cq_tail[11:8]}, cq_tail[7:0], 4'b0000};

   // ---- CQ slot ------------------------------------------------------------
   wire        cq_wraps     = cq_tail == cq_last;
   wire [11:0] cq_tail_next = cq_wraps ? 12'd0 : cq_tail + 12'd1;
   wire        phase_next   = cq_wraps ? !phase : phase;

   // ---- Doorbell checks ----------------------------------------------------
   wire tail_valid = op_created && op_value <= sq_last;
   wire head_valid = op_created && op_value <= cq_last;

   // ---- Write-back words ---------------------------------------------------
   logic [31:0] sq_next;
   logic [33:0] cq_next;

   always_comb begin
      if (op_create)
         sq_next = {2'b00, qs_op_assoc, qs_op_class, 24'd0};
      else if (op_head)
         sq_next = {sq_word[31:24], value_wrapped, sq_tail};
      else
         sq_next = {sq_word[31:12], op_value};

      if (op_create)
         cq_next = {8'd0, qs_op_ie, 1'b1, 24'd0};
      else if (op_slot)
         cq_next = {outstanding - 8'd1, ie, phase_next, cq_head, cq_tail_next};
      else if (op_fetch)
         cq_next = {outstanding_fetch, cq_word[25:0]};
      else
         cq_next = {cq_word[33:24], op_value, cq_tail};
   end

   wire create_now = stage_compute && op_create && !op_created;

   // ==========================================================================
   // Write stage and responses
   // ==========================================================================

   always_ff @(posedge clk) begin
      if (rst) begin
         write_stage     <= 1'b0;
         write_base      <= 1'b0;
         write_sq        <= 1'b0;
         write_cq        <= 1'b0;
         qs_done         <= 1'b0;
         pend_valid      <= 1'b0;
         wake_valid      <= 1'b0;
         slot_rsp_valid  <= 1'b0;
      end
      else begin
         write_stage     <= stage_compute;
         qs_done         <= stage_compute && op_create;
         pend_valid      <= stage_compute && op_sq_tail && tail_valid;
         wake_valid      <= stage_compute && ((op_cq_head && head_valid) || (op_slot && op_created && outstanding == 8'd255));
         slot_rsp_valid  <= stage_compute && op_slot;
         if (stage_compute) begin
            write_base <= create_now;
            write_sq   <= create_now || (op_created && (op_head || (op_sq_tail && tail_valid)));
            write_cq   <= create_now || (op_created && (op_slot || op_fetch || (op_cq_head && head_valid)));
         end
      end

      if (stage_compute) begin
         write_queue   <= op_queue;
         write_sq_word <= sq_next;
         write_cq_word <= cq_next;
      end
   end

   assign pend_queue = write_queue;
   assign wake_queue = write_queue;

   // ---- Response fields ----------------------------------------------------
   // The fetch address is added in the cycle after the compute stage, from
   // the registered start and the base word, which the next op overwrites
   // only at the end of that cycle. The fetch response therefore comes one
   // cycle after a slot response and shares its registers.
   logic        fetch_addr_stage;
   logic [63:0] response_addr;
   logic [11:0] response_slot;

   wire [63:0] fetch_addr = {sq_base + {46'd0, response_slot[11:6]}, response_slot[5:0], 6'b000000};

   always_ff @(posedge clk) begin
      if (rst) begin
         fetch_addr_stage <= 1'b0;
         fetch_rsp_valid  <= 1'b0;
      end
      else begin
         fetch_addr_stage <= stage_compute && op_fetch;
         fetch_rsp_valid  <= fetch_addr_stage;
      end

      if (stage_compute) begin
         response_slot     <= op_fetch ? start : sq_head;
         fetch_rsp_count   <= count;
         fetch_rsp_outcome <= outcome;
         fetch_rsp_assoc   <= assoc;
         slot_rsp_drop     <= !op_created;
         slot_rsp_phase    <= phase;
         slot_rsp_ie       <= ie;
      end

      if (fetch_addr_stage)
         response_addr <= fetch_addr;
      else if (stage_compute)
         response_addr <= slot_addr;
   end

   assign fetch_rsp_addr   = response_addr;
   assign fetch_rsp_start  = response_slot;
   assign slot_rsp_addr    = response_addr;
   assign slot_rsp_sq_head = response_slot;

   // ==========================================================================
   // Created flags
   // ==========================================================================

   always_ff @(posedge clk) begin
      if (rst) begin
         created <= '0;
      end
      else begin
         if (create_now)
            created[op_queue] <= 1'b1;
         if (take_delete)
            created[qs_op_queue] <= 1'b0;
      end
   end

endmodule
