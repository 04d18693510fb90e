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

  localparam int LAST_STEP = 24;

  // 3:2 compression of three rows, carry row in the upper half
  function automatic logic [63:0] compress(
    input logic [31:0] a,
    input logic [31:0] b,
    input logic [31:0] c
  );
    logic [31:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

  // peak x n as two rows, twelve partial products in five 3:2 levels
  function automatic logic [63:0] product_rows(
    input logic [19:0] multiplicand,
    input logic [11:0] multiplier
  );
    logic [31:0] rows [12];
    logic [31:0] level1 [8];
    logic [31:0] level2 [6];
    logic [31:0] level3 [4];
    logic [31:0] level4 [3];

    for (int j = 0; j < 12; j++) begin
      rows[j] = multiplier[j] ? (32'(multiplicand) << j) : 32'd0;
    end

    for (int g = 0; g < 4; g++) begin
      {level1[2*g+1], level1[2*g]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end

    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level2[5] = level1[7];

    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    return compress(level4[0], level4[1], level4[2]);
  endfunction

  // control on the free clock
  logic       busy;
  logic [4:0] count;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      busy  <= 1'b0;
      count <= '0;
      done  <= 1'b0;
    end else begin
      done <= busy && count == 5'(LAST_STEP);
      if (start) begin
        busy  <= 1'b1;
        count <= '0;
      end else if (busy) begin
        count <= count + 5'd1;
        if (count == 5'(LAST_STEP)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // datapath clock
  logic gclk;

  cde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy | ~core_reset_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // remainder, dividend and quotient
  logic [30:0] divisor;
  logic [31:0] upper;
  logic [31:0] lower;
  logic [31:0] product;
  logic [31:0] shifted;
  logic [32:0] difference;

  assign product    = upper + lower;
  assign shifted    = {upper[30:0], lower[23]};
  assign difference = {1'b0, shifted} - {2'b00, divisor};

  // The carry-save rows of the product are held in the remainder and
  // quotient registers until the setup add, so no register is spent on them.
  always_ff @(posedge gclk) begin
    if (start) begin
      divisor        <= sum;
      {lower, upper} <= product_rows(peak, n);
    end else if (count == '0) begin
      upper <= {12'd0, product[31:12]};
      lower <= {8'd0, product[11:0], 12'd0};
    end else if (!difference[32]) begin
      upper <= difference[31:0];
      lower <= {8'd0, lower[22:0], 1'b1};
    end else begin
      upper <= shifted;
      lower <= {8'd0, lower[22:0], 1'b0};
    end
  end

  assign quotient = lower[23:0];

endmodule
