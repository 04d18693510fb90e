// Trial lane

module cde_lane (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        active,
  input  logic        cfg_load,
  input  logic [15:0] cfg_h2,
  input  logic [15:0] cfg_delta0,
  input  logic        restart_root,
  input  logic        clear_root,
  input  logic        enable_root,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  output logic [19:0] peak,
  output logic [30:0] sum
);

endmodule
