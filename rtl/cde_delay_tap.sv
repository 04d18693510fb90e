// Delay-tap unit

module cde_delay_tap (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [9:0]  block_len,
  output logic        busy,
  output logic        done,
  output logic        rd_valid,
  output logic [8:0]  rd_word,
  input  logic [63:0] word,
  output logic        tab_we,
  output logic [4:0]  tab_addr,
  output logic [45:0] tab_wdata
);

endmodule
