// Pruning sequencer

module cde_sequencer #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                core_reset_n,
  input  logic                scan_en,

  input  logic                start,
  input  logic [11:0]         shape_n,
  input  logic [6:0]          shape_t,
  input  logic [3:0]          shape_rounds,
  input  logic [15:0]         center,
  input  logic [15:0]         step,
  output logic                busy,
  output logic [2:0]          round,

  output logic                rd_valid,
  output logic [10:0]         rd_sample,

  output logic                lane_active,
  output logic [LANES-1:0]    lane_load,
  output logic [15:0]         lane_h2,
  output logic [15:0]         lane_delta0,
  output logic                restart_root,
  output logic                clear_root,
  output logic                enable_root,
  input  logic [LANES*20-1:0] lane_peak,
  input  logic [LANES*31-1:0] lane_sum,

  output logic                div_start,
  output logic [19:0]         div_peak,
  output logic [11:0]         div_n,
  output logic [30:0]         div_sum,
  input  logic                div_done,
  input  logic [23:0]         div_quotient,

  output logic                tab_we,
  output logic [6:0]          tab_addr,
  output logic [63:0]         tab_wdata,

  input  logic                res_pending,
  output logic                res_push,
  output logic [15:0]         res_word,
  output logic                res_no_signal
);

endmodule
