// Result port

module cde_result (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        push,
  input  logic [15:0] word,
  output logic [15:0] res_data,
  output logic        res_valid,
  input  logic        res_ready
);

endmodule
