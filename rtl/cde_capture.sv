// Snapshot capture

module cde_capture (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic [31:0] snap_i,
  input  logic [31:0] snap_q,
  input  logic        snap_valid,
  input  logic        snap_start,
  input  logic        arm,
  input  logic [9:0]  len,
  output logic        armed,
  output logic        busy,
  output logic        done,
  output logic        wr_en,
  output logic [8:0]  wr_addr,
  output logic [63:0] wr_data
);

  logic        gclk;
  logic [63:0] snap_word;
  logic [63:0] beat;
  logic        beat_valid;
  logic        beat_start;
  logic [8:0]  last_addr;
  logic [8:0]  next_addr;
  logic        take;
  logic        final_beat;

  // root clock gate
  cde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (arm | armed | busy | ~core_reset_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // interleave I and Q per sample
  for (genvar j = 0; j < 4; j++) begin : g_sample
    assign snap_word[16*j +: 8]   = snap_i[8*j +: 8];
    assign snap_word[16*j+8 +: 8] = snap_q[8*j +: 8];
  end

  // port registers
  always_ff @(posedge gclk) begin
    beat       <= snap_word;
    beat_valid <= snap_valid;
    beat_start <= snap_start;
  end

  // pick the beats to write
  assign take       = beat_valid & ((armed & beat_start) | busy);
  assign next_addr  = armed ? 9'd0 : wr_addr + 9'd1;
  assign final_beat = next_addr == last_addr;

  // control state
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      armed <= 1'b0;
      busy  <= 1'b0;
      wr_en <= 1'b0;
      done  <= 1'b0;
    end else begin
      wr_en <= take;
      done  <= take & final_beat;
      if (take) begin
        armed <= 1'b0;
        busy  <= ~final_beat;
      end else if (arm) begin
        armed <= 1'b1;
      end
    end
  end

  // length and write word
  always_ff @(posedge gclk) begin
    if (arm) begin
      last_addr <= 9'(len - 10'd1);
    end
    if (take) begin
      wr_addr <= next_addr;
      wr_data <= beat;
    end
  end

endmodule
