// ----------------------------------------------------------------------------
// nqe_tb_pkg.sv : shared constants and formats of the nqe testbench
// ----------------------------------------------------------------------------

package nqe_tb_pkg;

   // ==========================================================================
   // Sizes and host address map
   // ==========================================================================

   localparam int QUEUES    = 256;
   localparam int EXCHANGES = 2048;
   localparam int TAGS      = 32;
   localparam int ASSOCS    = 32;
   localparam int INSTANCES = 1024;

   // Every queue instance (one create) owns its own rings, so late reads and
   // writes of a deleted queue can never alias the rings of its successor.
   localparam logic [63:0] SQ_BASE = 64'h0000_0001_0000_0000;
   localparam logic [63:0] CQ_BASE = 64'h0000_0002_0000_0000;
   localparam int          SQ_SPAN = 20;
   localparam int          CQ_SPAN = 16;

   localparam logic [15:0] MARK        = 16'hC0DE;
   localparam logic [14:0] STATUS_TERM = 15'h370;

   function automatic logic [63:0] sq_base(int inst);
      return SQ_BASE + (64'(inst) << SQ_SPAN);
   endfunction

   function automatic logic [63:0] cq_base(int inst);
      return CQ_BASE + (64'(inst) << CQ_SPAN);
   endfunction

   function automatic longint entry_key(int inst, longint abs);
      return (longint'(inst) << 32) | abs;
   endfunction

   // ==========================================================================
   // Interrupt windows
   // ==========================================================================

   localparam longint ROUND_CYCLES  = 1024;
   localparam longint TIMER_UNIT    = 84992;
   localparam longint WINDOW_OFFSET = 9;
   localparam longint DUE_EARLIEST  = 7;
   localparam longint DUE_LATEST    = 11;

   // Cycles from the host write of the completion that starts a timer to the
   // rise of msi_valid, or from the completion that makes the interrupt due
   function automatic longint window_earliest(int units);
      return units == 0 ? DUE_EARLIEST : longint'(units - 1) * TIMER_UNIT + WINDOW_OFFSET;
   endfunction

   function automatic longint window_latest(int units);
      return units == 0 ? DUE_LATEST : longint'(units) * TIMER_UNIT + WINDOW_OFFSET;
   endfunction

   // ==========================================================================
   // Pseudo-random numbers
   // ==========================================================================

   function automatic logic [63:0] mix(logic [63:0] x);
      /* verilator no_inline_task */
      logic [63:0] z;
      z = x + 64'h9E37_79B9_7F4A_7C15;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
   endfunction

   // ==========================================================================
   // Submission entry
   // ==========================================================================

   // Opcodes cover all four data directions of bits 1:0
   localparam logic [7:0] OPCODES [0:11] = '{
      8'h00, 8'h01, 8'h02, 8'h05, 8'h06, 8'h09,
      8'h0A, 8'h0D, 8'h11, 8'h7F, 8'h82, 8'hC3
   };

   function automatic logic [15:0] entry_cid(int inst, longint abs);
      return {inst[3:0], abs[11:0]};
   endfunction

   // Bytes 48-55 carry a marker naming the instance and the absolute entry
   // number, so the scoreboard can tell every IU apart. The engine reads none
   // of these bytes.
   function automatic logic [511:0] make_entry(int inst, longint abs, logic [63:0] salt);
      /* verilator no_inline_task */
      logic [511:0] entry;
      logic [63:0]  h;

      h = mix(salt ^ (64'(inst) << 40) ^ 64'(abs));
      for (int w = 0; w < 8; w++)
         entry[64*w +: 64] = mix(h + 64'(w));

      entry[7:0]        = OPCODES[h[59:56] % 12];
      entry[31:16]      = entry_cid(inst, abs);
      entry[48*8 +: 16] = MARK;
      entry[50*8 +: 16] = 16'(inst);
      entry[52*8 +: 32] = 32'(abs);
      return entry;
   endfunction

   // ==========================================================================
   // Command IU
   // ==========================================================================

   function automatic logic [767:0] make_iu(logic [511:0] entry, logic [47:0] assoc_id,
                                            int queue, logic [31:0] csn);
      /* verilator no_inline_task */
      logic [7:0] b [0:95];

      b[0] = 8'hFD;
      b[1] = 8'h28;
      b[2] = 8'h00;
      b[3] = 8'h18;
      b[4] = 8'h00;
      b[5] = 8'h00;
      b[6] = (queue == 0) ? 8'h01 : 8'h08;
      b[7] = {6'b0, entry[1:0]};
      for (int i = 0; i < 6; i++)
         b[8+i] = assoc_id[8*(5-i) +: 8];
      b[14] = 8'h00;
      b[15] = 8'(queue);
      for (int i = 0; i < 4; i++)
         b[16+i] = csn[8*(3-i) +: 8];
      for (int i = 0; i < 4; i++)
         b[20+i] = entry[8*(35-i) +: 8];
      for (int i = 0; i < 64; i++)
         b[24+i] = entry[8*i +: 8];
      for (int i = 88; i < 96; i++)
         b[i] = 8'h00;

      make_iu = '0;
      for (int i = 0; i < 96; i++)
         make_iu[8*i +: 8] = b[i];
   endfunction

   function automatic string iu_field(int index);
      /* verilator no_inline_task */
      if (index < 2)  return "format and FC ID";
      if (index < 4)  return "IU length";
      if (index < 6)  return "reserved";
      if (index == 6) return "category";
      if (index == 7) return "flags";
      if (index < 14) return "association ID";
      if (index < 16) return "queue number";
      if (index < 20) return "CSN";
      if (index < 24) return "data length";
      if (index < 88) return "submission entry";
      return "trailing bytes";
   endfunction

   // ==========================================================================
   // Response
   // ==========================================================================

   typedef struct packed {
      logic [31:0] dw0;
      logic [31:0] dw1;
      logic [14:0] status;
   } result_t;

   function automatic result_t response_result(logic [5:0] bytes, logic [255:0] data);
      /* verilator no_inline_task */
      result_t r;
      r = '0;
      if (bytes == 6'd32) begin
         r.dw0    = data[16*8 +: 32];
         r.dw1    = data[20*8 +: 32];
         r.status = data[30*8+1 +: 15];
      end
      else if (bytes != 6'd12) begin
         r.status = STATUS_TERM;
      end
      return r;
   endfunction

   // ==========================================================================
   // Verdict
   // ==========================================================================

   // A Verilator run ends at its first $error, so the verdict line goes out first
   task automatic bench_fail(string why);
      $display("BENCH FAIL %s", why);
      $error("%s", why);
      $finish;
   endtask

endpackage
