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

  // valid until accepted
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      res_valid <= 1'b0;
    end else if (push) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  // word held while valid
  always_ff @(posedge clk) begin
    if (push) begin
      res_data <= word;
    end
  end

endmodule
