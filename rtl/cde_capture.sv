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

endmodule
