// Result port

module cde_result (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        push,
  input  logic [15:0] word,
  input  logic        no_signal,
  output logic [15:0] res_data,
  output logic        res_valid,
  input  logic        res_ready
);

  // A search without signal presents no word, so that the loader never
  // takes a hypothesis chosen from all-ones scores.
  logic send;

  assign send = push & ~no_signal;

  // valid until accepted
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      res_valid <= 1'b0;
    end else if (send) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  // word held while valid
  always_ff @(posedge clk) begin
    if (send) begin
      res_data <= word;
    end
  end

endmodule
