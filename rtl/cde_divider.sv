// Serial score divider

module cde_divider (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [19:0] peak,
  input  logic [11:0] n,
  input  logic [30:0] sum,
  output logic        done,
  output logic [23:0] quotient
);

endmodule
