// Registers and table ports

module cde_regs #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        core_reset_n,

  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_done,
  output logic [31:0] bus_rdata,
  output logic        bus_err,
  output logic        irq_core,

  output logic        cap_arm,
  output logic [9:0]  cap_len,
  input  logic        cap_armed,
  input  logic        cap_busy,
  input  logic        cap_done,
  output logic        read_bank,

  output logic        sweep_start,
  output logic [9:0]  block_len,
  input  logic        sweep_busy,
  input  logic        sweep_done,

  output logic        search_start,
  output logic [11:0] shape_n,
  output logic [6:0]  shape_t,
  output logic [3:0]  shape_rounds,
  output logic [15:0] center,
  output logic [15:0] step,
  input  logic        search_busy,
  input  logic [2:0]  search_round,
  input  logic        res_push,
  input  logic [15:0] res_word,
  input  logic        res_no_signal,
  input  logic        res_pending,

  input  logic        dtap_we,
  input  logic [4:0]  dtap_waddr,
  input  logic [45:0] dtap_wdata,
  input  logic        score_we,
  input  logic [6:0]  score_waddr,
  input  logic [63:0] score_wdata,

  output logic        dtab_ce,
  output logic        dtab_we,
  output logic [4:0]  dtab_addr,
  output logic [45:0] dtab_wdata,
  input  logic [45:0] dtab_rdata,
  output logic        stab_ce,
  output logic        stab_we,
  output logic [6:0]  stab_addr,
  output logic [63:0] stab_wdata,
  input  logic [63:0] stab_rdata
);

endmodule
