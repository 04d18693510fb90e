// Bank macros' ports and read select

module cde_bank_read (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        read_bank,

  input  logic        cap_wr_en,
  input  logic [8:0]  cap_wr_addr,
  input  logic [63:0] cap_wr_data,

  input  logic        seq_rd_valid,
  input  logic [10:0] seq_rd_sample,
  input  logic        dtap_rd_valid,
  input  logic [8:0]  dtap_rd_word,

  output logic [7:0]  sample_i,
  output logic [7:0]  sample_q,
  output logic [63:0] word,

  output logic        a0_ce,
  output logic        a0_we,
  output logic [7:0]  a0_addr,
  output logic [63:0] a0_wdata,
  input  logic [63:0] a0_rdata,
  output logic        a1_ce,
  output logic        a1_we,
  output logic [7:0]  a1_addr,
  output logic [63:0] a1_wdata,
  input  logic [63:0] a1_rdata,
  output logic        b0_ce,
  output logic        b0_we,
  output logic [7:0]  b0_addr,
  output logic [63:0] b0_wdata,
  input  logic [63:0] b0_rdata,
  output logic        b1_ce,
  output logic        b1_we,
  output logic [7:0]  b1_addr,
  output logic [63:0] b1_wdata,
  input  logic [63:0] b1_rdata
);

endmodule
