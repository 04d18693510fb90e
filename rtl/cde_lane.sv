// Trial lane

module cde_lane (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        active,
  input  logic        cfg_load,
  input  logic [15:0] cfg_h2,
  input  logic [15:0] cfg_delta0,
  input  logic [1:0]  restart_root,
  input  logic [1:0]  clear_root,
  input  logic        enable_root,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  output logic [19:0] peak,
  output logic [30:0] sum
);

  // Each Booth row keeps an inverted sign bit, which adds 2^8 at the row's
  // weight. The four rows of one product carry 256 * (1 + 4 + 16 + 64) in
  // total, and both products of an accumulator half are corrected at once.
  localparam logic [22:0] ROW_OFFSET = 23'(256 * 85);
  localparam logic [22:0] PRODUCT_OFFSET = 2 * ROW_OFFSET;

  // Radix-4 Booth digits of a sign-magnitude coefficient
  function automatic logic [11:0] booth_digits(
    input logic [6:0] magnitude,
    input logic       negative
  );
    logic [8:0] bits;
    logic [3:0] one;
    logic [3:0] two;
    logic [3:0] flip;

    bits = {1'b0, magnitude, 1'b0};
    for (int j = 0; j < 4; j++) begin
      one[j] = bits[2*j+1] ^ bits[2*j];
      two[j] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      flip[j] = bits[2*j+2] ^ negative;
    end
    booth_digits = {flip, two, one};
  endfunction

  // Booth rows of x for one coefficient, negated on request, plus ROW_OFFSET
  function automatic logic [22:0] booth_rows(
    input logic [7:0]  x,
    input logic [11:0] digits,
    input logic        negate
  );
    logic [8:0] single;
    logic [8:0] double;
    logic [8:0] row;
    logic       flip;

    single = {x[7], x};
    double = {x, 1'b0};
    booth_rows = '0;
    for (int j = 0; j < 4; j++) begin
      flip = digits[8+j] ^ negate;
      row = (({9{digits[j]}} & single) | ({9{digits[4+j]}} & double)) ^ {9{flip}};
      booth_rows = booth_rows + (23'({~row[8], row[7:0]}) << (2 * j)) + (23'(flip) << (2 * j));
    end
  endfunction

  // Round to 10 bits, giving the sign and the ones' complement magnitude
  function automatic logic [9:0] round_magnitude(input logic [22:0] value);
    logic [22:0] biased;
    logic [12:0] rounded;
    logic        saturate;

    biased = value + 23'd511 + {22'd0, ~value[22]};
    rounded = biased[22:10];
    saturate = (rounded[12:9] != 4'b0000) && (rounded[12:9] != 4'b1111);
    if (saturate) begin
      round_magnitude = {rounded[12], 9'h1FF};
    end else begin
      round_magnitude = {rounded[12], rounded[8:0] ^ {9{rounded[12]}}};
    end
  endfunction

  // Square rows of a rounded value, three 3:2 levels deep
  function automatic logic [37:0] square_rows(input logic [9:0] rounded);
    logic [8:0]  magnitude;
    logic        negative;
    logic [18:0] fold [9];
    logic [18:0] rows [6];
    logic [18:0] sum1a;
    logic [18:0] carry1a;
    logic [18:0] sum1b;
    logic [18:0] carry1b;
    logic [18:0] sum2;
    logic [18:0] carry2;
    logic [18:0] sum3;
    logic [18:0] carry3;

    negative = rounded[9];
    magnitude = rounded[8:0];

    // fold the square of the magnitude
    for (int i = 0; i < 9; i++) begin
      fold[i] = '0;
      fold[i][2*i] = magnitude[i];
      for (int j = i + 1; j < 9; j++) begin
        fold[i][i+j+1] = magnitude[i] & magnitude[j];
      end
    end

    // pack rows that do not overlap, then add 2u + 1 for a negative value
    rows[0] = fold[0] | fold[5];
    rows[1] = fold[1] | fold[6];
    rows[2] = fold[2] | fold[7];
    rows[3] = fold[3] | fold[8];
    rows[4] = fold[4];
    rows[5] = {9'd0, magnitude & {9{negative}}, negative};

    // reduce six rows to two
    sum1a = rows[0] ^ rows[1] ^ rows[2];
    carry1a = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum1b = rows[3] ^ rows[4] ^ rows[5];
    carry1b = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    sum2 = sum1a ^ carry1a ^ sum1b;
    carry2 = ((sum1a & carry1a) | (sum1a & sum1b) | (carry1a & sum1b)) << 1;
    sum3 = sum2 ^ carry2 ^ carry1b;
    carry3 = ((sum2 & carry2) | (sum2 & carry1b) | (carry2 & carry1b)) << 1;
    square_rows = {carry3, sum3};
  endfunction

  // root clock gate
  logic gclk;

  cde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | cfg_load | ~core_reset_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Control clones. Each is its own register so that synthesis keeps it.
  // The clones have no reset. The lane clock runs during reset, so a clone
  // takes its root's reset value one edge later, and no reset gate sits
  // between a root and its clones.
  (* keep *) logic restart_phase_clone;
  (* keep *) logic restart_delta_low_clone;
  (* keep *) logic restart_delta_high_clone;
  (* keep *) logic clear_real_low_clone;
  (* keep *) logic clear_real_high_clone;
  (* keep *) logic clear_imag_low_clone;
  (* keep *) logic clear_imag_high_clone;
  (* keep *) logic enable_clone;

  (* keep *)
  always_ff @(posedge gclk) begin
    restart_phase_clone <= restart_root[0];
  end

  (* keep *)
  always_ff @(posedge gclk) begin
    restart_delta_low_clone <= restart_root[1];
  end

  (* keep *)
  always_ff @(posedge gclk) begin
    restart_delta_high_clone <= restart_root[1];
  end

  (* keep *)
  always_ff @(posedge gclk) begin
    clear_real_low_clone <= clear_root[0];
  end

  (* keep *)
  always_ff @(posedge gclk) begin
    clear_real_high_clone <= clear_root[0];
  end

  (* keep *)
  always_ff @(posedge gclk) begin
    clear_imag_low_clone <= clear_root[1];
  end

  (* keep *)
  always_ff @(posedge gclk) begin
    clear_imag_high_clone <= clear_root[1];
  end

  (* keep *)
  always_ff @(posedge gclk) begin
    enable_clone <= enable_root;
  end

  // hypothesis
  logic [15:0] h2;
  logic [15:0] delta0;

  always_ff @(posedge gclk) begin
    if (cfg_load) begin
      h2 <= cfg_h2;
      delta0 <= cfg_delta0;
    end
  end

  // Coefficient generator. The delta register holds delta - delta0, so a
  // restart only clears the phase and delta registers. A load would need a
  // mux, whose select reaches two gates a bit in this library and would
  // double the sinks of every restart clone.
  logic [15:0] phase;
  logic [15:0] delta_offset;

  // The masked vectors keep their names, so that synthesis can map the mask
  // gates on their own. Folded into the adders, a mask reaches two or three
  // gates a bit and breaks the clone fanout limit.
  (* keep *) logic [15:0] phase_kept;
  (* keep *) logic [15:0] delta_kept;

  assign phase_kept = phase & ~{16{restart_phase_clone}};
  assign delta_kept[7:0] = delta_offset[7:0] & ~{8{restart_delta_low_clone}};
  assign delta_kept[15:8] = delta_offset[15:8] & ~{8{restart_delta_high_clone}};

  always_ff @(posedge gclk) begin
    phase <= phase_kept + delta_kept + delta0;
    delta_offset <= delta_kept + h2;
  end

  // quarter-wave lookup
  logic [1:0] quadrant;
  logic [5:0] angle;
  logic [7:0] cosine;
  logic [7:0] sine;

  assign quadrant = phase_kept[15:14];
  assign angle = phase_kept[13:8];

  cde_qwave_table u_cosine (
    .index (angle ^ {6{~quadrant[0]}}),
    .value (cosine)
  );

  cde_qwave_table u_sine (
    .index (angle ^ {6{quadrant[0]}}),
    .value (sine)
  );

  // Coefficient and sample registers. The coefficient is kept as Booth
  // digits, so the multiply-accumulate stage starts at the row select.
  logic [11:0] coef_real;
  logic [11:0] coef_imag;
  logic [7:0]  x_real;
  logic [7:0]  x_imag;

  always_ff @(posedge gclk) begin
    coef_real <= booth_digits(cosine[6:0], quadrant[1] ^ quadrant[0]);
    coef_imag <= booth_digits(sine[6:0], quadrant[1]);
    x_real <= sample_i;
    x_imag <= sample_q;
  end

  // fused complex multiply-accumulate, masks kept as above
  logic [22:0] acc_real;
  logic [22:0] acc_imag;
  (* keep *) logic [22:0] acc_real_kept;
  (* keep *) logic [22:0] acc_imag_kept;
  logic        acc_complete;

  // Each half's clear is split at bit 15. Synthesis folds the masks of the
  // upper bits into the carry logic, at about two gates a bit, so the upper
  // clone takes fewer bits.
  assign acc_real_kept[14:0] = acc_real[14:0] & ~{15{clear_real_low_clone}};
  assign acc_real_kept[22:15] = acc_real[22:15] & ~{8{clear_real_high_clone}};
  assign acc_imag_kept[14:0] = acc_imag[14:0] & ~{15{clear_imag_low_clone}};
  assign acc_imag_kept[22:15] = acc_imag[22:15] & ~{8{clear_imag_high_clone}};

  always_ff @(posedge gclk) begin
    acc_real <= acc_real_kept
              + booth_rows(x_real, coef_real, 1'b0)
              + booth_rows(x_imag, coef_imag, 1'b1)
              - PRODUCT_OFFSET;
    acc_imag <= acc_imag_kept
              + booth_rows(x_real, coef_imag, 1'b0)
              + booth_rows(x_imag, coef_real, 1'b0)
              - PRODUCT_OFFSET;
  end

  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      acc_complete <= 1'b0;
    end else begin
      acc_complete <= enable_clone;
    end
  end

  // scoring stage 1: round and square
  logic [37:0] real_square;
  logic [37:0] imag_square;
  logic [18:0] real_sum_row;
  logic [17:0] real_carry_row;
  logic [18:0] imag_sum_row;
  logic [17:0] imag_carry_row;
  logic        score_valid;

  assign real_square = square_rows(round_magnitude(acc_real));
  assign imag_square = square_rows(round_magnitude(acc_imag));

  // Bit 17 of a square's carry row is always zero, so the carry registers
  // leave it out and hold row bits 18 and 16 to 0.
  always_ff @(posedge gclk) begin
    real_sum_row <= real_square[18:0];
    real_carry_row <= {real_square[37], real_square[35:19]};
    imag_sum_row <= imag_square[18:0];
    imag_carry_row <= {imag_square[37], imag_square[35:19]};
  end

  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= clear_imag_high_clone & acc_complete;
    end
  end

  // scoring stage 2: add the squares in carry-save form
  logic [19:0] row_a;
  logic [19:0] row_b;
  logic [19:0] row_c;
  logic [19:0] row_d;
  logic [19:0] partial_sum;
  logic [19:0] partial_carry;
  logic [19:0] power_sum_row;
  logic [19:0] power_carry_row;
  logic [19:0] power;
  logic [20:0] peak_compare;
  logic        peak_exceeded;
  logic        first_score;

  assign row_a = {1'b0, real_sum_row};
  assign row_b = {1'b0, real_carry_row[17], 1'b0, real_carry_row[16:0]};
  assign row_c = {1'b0, imag_sum_row};
  assign row_d = {1'b0, imag_carry_row[17], 1'b0, imag_carry_row[16:0]};
  assign partial_sum = row_a ^ row_b ^ row_c;
  assign partial_carry = ((row_a & row_b) | (row_a & row_c) | (row_b & row_c)) << 1;
  assign power_sum_row = partial_sum ^ partial_carry ^ row_d;
  assign power_carry_row = ((partial_sum & partial_carry) | (partial_sum & row_d) | (partial_carry & row_d)) << 1;

  // compare with the peak before the carries are resolved
  assign peak_compare = {1'b0, power_sum_row} + {1'b0, power_carry_row} + {1'b0, ~peak};
  assign peak_exceeded = peak_compare[20];
  assign power = power_sum_row + power_carry_row;

  always_ff @(posedge gclk) begin
    if (score_valid) begin
      if (first_score || peak_exceeded) begin
        peak <= power;
      end
      sum <= (sum & ~{31{first_score}}) + 31'(power_sum_row) + 31'(power_carry_row);
    end
  end

  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      first_score <= 1'b1;
    end else if (cfg_load) begin
      first_score <= 1'b1;
    end else if (score_valid) begin
      first_score <= 1'b0;
    end
  end

endmodule
