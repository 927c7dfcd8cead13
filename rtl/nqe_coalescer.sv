// ----------------------------------------------------------------------------
// nqe_coalescer.sv : interrupt coalescing and MSI-X request scan
// ----------------------------------------------------------------------------

module nqe_coalescer (
   input  logic         clk,
   input  logic         rst,
   input  logic         scan_en,

   input  logic         posted_valid,
   input  logic [7:0]   posted_queue,
   input  logic         posted_ie,
   output logic         posted_room,

   input  logic         coal_op_valid,
   output logic         coal_op_ready,
   input  logic [7:0]   coal_op_queue,
   input  logic [7:0]   coal_op_count,
   input  logic [7:0]   coal_op_time,
   input  logic         coal_op_clear,

   output logic         irq_valid,
   input  logic         irq_ready,
   output logic [7:0]   irq_vector
);

   typedef enum logic [1:0] {
      OP_WALK,
      OP_POSTED,
      OP_CONFIG
   } op_kind_t;

   // ==========================================================================
   // Posted completion FIFO
   // ==========================================================================

   logic [7:0] posted_fifo_queue [16];
   logic       posted_fifo_ie    [16];
   logic [3:0] posted_head;
   logic [3:0] posted_tail;
   logic [4:0] posted_count;
   logic [4:0] posted_count_next;
   logic       posted_take;

   assign posted_count_next = posted_count + 5'(posted_valid) - 5'(posted_take);

   always_ff @(posedge clk) begin
      if (rst) begin
         posted_head  <= '0;
         posted_tail  <= '0;
         posted_count <= '0;
         posted_room  <= 1'b0;
      end
      else begin
         if (posted_valid)
            posted_tail <= posted_tail + 4'd1;
         if (posted_take)
            posted_head <= posted_head + 4'd1;
         posted_count <= posted_count_next;
         posted_room  <= posted_count_next <= 5'd8;
      end

      if (posted_valid) begin
         posted_fifo_queue[posted_tail] <= posted_queue;
         posted_fifo_ie[posted_tail]    <= posted_ie;
      end
   end

   // ==========================================================================
   // Operation slots
   // ==========================================================================

   // Reads on even cycles and writes on odd ones. The walker owns the read
   // slot at phase 0, settings and posted completions share phase 2.
   logic [1:0] phase;
   logic [7:0] walk_queue;
   logic       read_valid;
   op_kind_t   read_kind;
   logic [7:0] read_queue;

   assign coal_op_ready = phase == 2'd2;
   assign posted_take   = phase == 2'd2 && !coal_op_valid && posted_count != '0;

   always_comb begin
      read_valid = 1'b0;
      read_kind  = OP_WALK;
      read_queue = walk_queue;
      if (phase == 2'd0)
         read_valid = 1'b1;
      else if (phase == 2'd2 && coal_op_valid) begin
         read_valid = 1'b1;
         read_kind  = OP_CONFIG;
         read_queue = coal_op_queue;
      end
      else if (posted_take) begin
         read_valid = 1'b1;
         read_kind  = OP_POSTED;
         read_queue = posted_fifo_queue[posted_head];
      end
   end

   always_ff @(posedge clk) begin
      if (rst) begin
         phase      <= '0;
         walk_queue <= '0;
      end
      else begin
         phase <= phase + 2'd1;
         if (phase == 2'd0)
            walk_queue <= walk_queue + 8'd1;
      end
   end

   // ==========================================================================
   // Timer prescaler
   // ==========================================================================

   // Timers advance in one walker round of every 83, a unit of 84,992 cycles
   // (100 us at 850 MHz less 0.01%). The prescaler steps in the cycle that
   // computes the visit of queue 255, which keeps one value for every visit
   // of a round.
   localparam logic [6:0] TIMER_ROUNDS = 7'd83;

   logic [6:0] prescaler;
   logic       timer_round;

   assign timer_round = prescaler == '0;

   always_ff @(posedge clk) begin
      if (rst)
         prescaler <= '0;
      else if (phase == 2'd2 && walk_queue == 8'd0)
         prescaler <= prescaler == TIMER_ROUNDS - 7'd1 ? '0 : prescaler + 7'd1;
   end

   // ==========================================================================
   // Read-modify-write pipeline
   // ==========================================================================

   logic        load_valid;
   op_kind_t    load_kind;
   logic [7:0]  load_queue;
   logic        load_ie;
   logic [7:0]  load_count;
   logic [7:0]  load_time;
   logic        load_clear;

   logic        calc_valid;
   op_kind_t    calc_kind;
   logic [7:0]  calc_queue;
   logic        calc_ie;
   logic [7:0]  calc_count;
   logic [7:0]  calc_time;
   logic        calc_clear;
   logic [31:0] calc_word;

   logic        result_valid;
   logic [7:0]  result_queue;
   logic [31:0] result_word;
   logic        result_write;

   logic [31:0] sram_rdata;
   logic [31:0] word;
   logic [7:0]  count_threshold;
   logic [7:0]  time_threshold;
   logic [7:0]  count;
   logic [7:0]  timer;
   logic [8:0]  count_plus;
   logic [7:0]  timer_plus;
   logic        due;
   logic        raise;
   logic        write;
   logic [31:0] word_next;

   logic [255:0] ie_last;
   logic [255:0] msi_pending;

   nqe_sram_256x32 u_sram_coal (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (read_valid || result_write),
      .we      (result_write),
      .addr    (result_write ? result_queue : read_queue),
      .wdata   (result_word),
      .rdata   (sram_rdata)
   );

   always_ff @(posedge clk) begin
      if (rst) begin
         load_valid <= 1'b0;
         calc_valid <= 1'b0;
      end
      else begin
         load_valid <= read_valid;
         calc_valid <= load_valid;
      end

      load_kind  <= read_kind;
      load_queue <= read_queue;
      load_ie    <= posted_fifo_ie[posted_head];
      load_count <= coal_op_count;
      load_time  <= coal_op_time;
      load_clear <= coal_op_clear;

      calc_kind  <= load_kind;
      calc_queue <= load_queue;
      calc_ie    <= load_ie;
      calc_count <= load_count;
      calc_time  <= load_time;
      calc_clear <= load_clear;
      calc_word  <= sram_rdata;
   end

   // The operation one slot ahead writes back after this one has read, so
   // its result is taken instead of the SRAM word when both name one queue.
   assign word = result_valid && result_queue == calc_queue ? result_word : calc_word;

   assign count_threshold = word[7:0];
   assign time_threshold  = word[15:8];
   assign count           = word[23:16];
   assign timer           = word[31:24];
   assign count_plus      = {1'b0, count} + 9'd1;
   assign timer_plus      = timer + 8'd1;

   always_comb begin
      due       = 1'b0;
      raise     = 1'b0;
      write     = 1'b1;
      word_next = word;

      case (calc_kind)
         OP_POSTED: begin
            due                = count_plus > {1'b0, count_threshold} || time_threshold == '0;
            raise              = due && calc_ie;
            word_next[23:16]   = count_plus[7:0];
         end
         OP_CONFIG: begin
            word_next[7:0]     = calc_count;
            word_next[15:8]    = calc_time;
            if (calc_clear)
               word_next[31:16] = '0;
         end
         default: begin
            write              = count != '0 && timer_round;
            due                = write && time_threshold != '0 && timer_plus >= time_threshold;
            raise              = due && ie_last[calc_queue];
            if (write)
               word_next[31:24] = timer_plus;
         end
      endcase

      if (due)
         word_next[31:16] = '0;
   end

   always_ff @(posedge clk) begin
      if (rst) begin
         result_valid <= 1'b0;
         result_write <= 1'b0;
         ie_last      <= '0;
      end
      else begin
         result_write <= calc_valid && write;
         if (calc_valid)
            result_valid <= 1'b1;
         if (calc_valid && calc_kind == OP_POSTED)
            ie_last[calc_queue] <= calc_ie;
      end

      if (calc_valid) begin
         result_queue <= calc_queue;
         result_word  <= word_next;
      end
   end

   // ==========================================================================
   // MSI-X pending bits and scan
   // ==========================================================================

   // Two-cycle scan, by groups of 16 vectors. A scan that finds nothing at
   // or above the pointer sets it to 0, and the next one wraps.
   logic [255:0] above_pointer;
   logic [255:0] pending_high;
   logic [7:0]   irq_pointer;

   logic         summary_valid;
   logic [15:0]  group_any;
   logic [3:0]   group_low [16];

   logic         found;
   logic [7:0]   found_vector;
   logic         config_clear;
   logic         summary_stale;

   // Lowest set bit, as a prefix OR and an encoder
   function automatic logic [3:0] lowest16(input logic [15:0] bits);
      logic [15:0] below;
      logic [15:0] onehot;
      below = bits << 1;
      for (int step = 1; step < 16; step = step * 2)
         below = below | (below << step);
      onehot   = bits & ~below;
      lowest16 = '0;
      for (int i = 0; i < 16; i++)
         if (onehot[i])
            lowest16 = lowest16 | 4'(i);
   endfunction

   // Vectors at or above the pointer
   always_comb begin
      for (int g = 0; g < 16; g++)
         for (int i = 0; i < 16; i++)
            above_pointer[16*g + i] = 4'(g) > irq_pointer[7:4]
                                   || (4'(g) == irq_pointer[7:4] && 4'(i) >= irq_pointer[3:0]);
      pending_high = msi_pending & above_pointer;
   end

   always_comb begin
      logic [3:0] group;

      group        = lowest16(group_any);
      found        = group_any != '0;
      found_vector = {group, group_low[group]};
   end

   // A settings clear between the summary and the pick may have removed the
   // bit that is found, so that scan is dropped and run again.
   assign config_clear = calc_valid && calc_kind == OP_CONFIG && calc_clear;

   always_ff @(posedge clk) begin
      if (rst) begin
         msi_pending   <= '0;
         summary_valid <= 1'b0;
         summary_stale <= 1'b0;
         irq_valid     <= 1'b0;
         irq_pointer   <= '0;
      end
      else begin
         // Pending bits, a new due event winning over the transfer
         if (irq_valid && irq_ready)
            msi_pending[irq_vector] <= 1'b0;
         if (config_clear)
            msi_pending[calc_queue] <= 1'b0;
         if (calc_valid && raise)
            msi_pending[calc_queue] <= 1'b1;

         // Scan only while the output is empty, so the bit on its way out is
         // never found a second time.
         summary_valid <= !irq_valid && !summary_valid;
         summary_stale <= config_clear;

         if (irq_valid && irq_ready)
            irq_valid <= 1'b0;
         else if (summary_valid && !found)
            irq_pointer <= '0;
         else if (summary_valid && !summary_stale && !config_clear) begin
            irq_valid   <= 1'b1;
            irq_pointer <= found_vector + 8'd1;
         end
      end

      for (int g = 0; g < 16; g++) begin
         group_any[g] <= pending_high[16*g +: 16] != '0;
         group_low[g] <= lowest16(pending_high[16*g +: 16]);
      end

      if (summary_valid && !irq_valid)
         irq_vector <= found_vector;
   end

endmodule
