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

  // Each Booth row keeps an inverted sign bit, which adds 2^8 at the row's
  // weight, 256 * (1 + 4 + 16 + 64) for the four rows of one product. The
  // rows of a sample pair sum to its four products plus PAIR_OFFSET, which
  // is never negative and below 2^18, so the pair can leave the product
  // stage in carry-save form and be extended with zeros.
  localparam logic [27:0] PAIR_OFFSET = 28'(4 * 256 * 85);
  localparam logic [27:0] WORD_OFFSET = 2 * PAIR_OFFSET;

  // Radix-4 Booth digits of a sample component: one, two and sign per digit
  function automatic logic [11:0] booth_digits(input logic [7:0] value);
    logic [8:0] bits;
    logic [3:0] one;
    logic [3:0] two;
    logic [3:0] flip;

    bits = {value, 1'b0};
    for (int j = 0; j < 4; j++) begin
      one[j] = bits[2*j+1] ^ bits[2*j];
      two[j] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      flip[j] = bits[2*j+2];
    end
    booth_digits = {flip, two, one};
  endfunction

  // Sign bits of one product, placed at the weights of its rows
  function automatic logic [8:0] booth_flips(input logic [11:0] digits, input logic negate);
    booth_flips = '0;
    for (int j = 0; j < 4; j++) begin
      booth_flips[2*j] = digits[8+j] ^ negate;
    end
  endfunction

  // Booth row j of x, sign bit inverted, without its sign correction
  function automatic logic [17:0] booth_row(
    input logic [7:0]  x,
    input logic [11:0] digits,
    input logic        negate,
    input int          j
  );
    logic [8:0] single;
    logic [8:0] double;
    logic [8:0] row;

    single = {x[7], x};
    double = {x, 1'b0};
    row = (({9{digits[j]}} & single) | ({9{digits[4+j]}} & double)) ^ {9{digits[8+j] ^ negate}};
    booth_row = 18'({~row[8], row[7:0]}) << (2 * j);
  endfunction

  // Rows of one pair's real or imaginary part. For the earlier sample a and
  // the later sample b, the real part is ai bi + aq bq and the imaginary part
  // aq bi - ai bq.
  function automatic logic [16:0][17:0] pair_rows(
    input logic [31:0] later,
    input logic [23:0] earlier_real,
    input logic [23:0] earlier_imag,
    input logic [8:0]  flips,
    input logic        imaginary
  );
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < 4; j++) begin
        if (imaginary) begin
          pair_rows[8*s+j] = booth_row(later[16*s +: 8], earlier_imag[12*s +: 12], 1'b0, j);
          pair_rows[8*s+4+j] = booth_row(later[16*s+8 +: 8], earlier_real[12*s +: 12], 1'b1, j);
        end else begin
          pair_rows[8*s+j] = booth_row(later[16*s +: 8], earlier_real[12*s +: 12], 1'b0, j);
          pair_rows[8*s+4+j] = booth_row(later[16*s+8 +: 8], earlier_imag[12*s +: 12], 1'b0, j);
        end
      end
    end
    pair_rows[16] = 18'(flips);
  endfunction

  // One 3:2 level on three rows
  function automatic logic [35:0] compress(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    compress = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Reduce seventeen rows to two in six 3:2 levels
  function automatic logic [35:0] reduce_rows(input logic [16:0][17:0] rows);
    logic [11:0][17:0] level1;
    logic [7:0][17:0]  level2;
    logic [5:0][17:0]  level3;
    logic [3:0][17:0]  level4;
    logic [2:0][17:0]  level5;

    for (int g = 0; g < 5; g++) begin
      {level1[2*g+1], level1[2*g]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[10] = rows[15];
    level1[11] = rows[16];
    for (int g = 0; g < 4; g++) begin
      {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int g = 0; g < 2; g++) begin
      {level4[2*g+1], level4[2*g]} = compress(level3[3*g], level3[3*g+1], level3[3*g+2]);
    end
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    reduce_rows = compress(level5[0], level5[1], level5[2]);
  endfunction

  // Saturate a pass sum to 23 bits
  function automatic logic [22:0] saturate(input logic [27:0] value);
    if (value[27:22] == 6'b000000 || value[27:22] == 6'b111111) begin
      saturate = value[22:0];
    end else begin
      saturate = {value[27], {22{~value[27]}}};
    end
  endfunction

  // sweep control on the free clock
  logic last_write;

  assign last_write = tab_we && (tab_addr == 5'd31);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= last_write;
      if (start) begin
        busy <= 1'b1;
      end else if (last_write) begin
        busy <= 1'b0;
      end
    end
  end

  // root clock gate
  logic gclk;

  cde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy | ~core_reset_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Read requests. Pass k reads the block in order and then sends k / 4 + 1
  // zero words, which push the block's last word through the delay line and
  // make every product with n + k >= L zero.
  logic        issuing;
  logic [9:0]  beat;
  logic        beat_real;
  logic        beat_last;
  logic [4:0]  pass_index;
  logic [5:0]  spacing;
  logic [9:0]  next_beat;
  logic [10:0] last_beat;

  assign spacing = {1'b0, pass_index} + 6'd1;
  assign next_beat = beat + 10'd1;
  assign last_beat = {1'b0, block_len} + 11'(spacing[5:2]);
  assign rd_valid = issuing & beat_real;
  assign rd_word = beat[8:0];

  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      issuing <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
    end else if (beat_last && pass_index == 5'd31) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (start || beat_last) begin
      beat <= '0;
      beat_real <= block_len != 10'd0;
      beat_last <= 1'b0;
    end else begin
      beat <= next_beat;
      beat_real <= next_beat < block_len;
      beat_last <= {1'b0, next_beat} == last_beat;
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      pass_index <= '0;
    end else if (beat_last) begin
      pass_index <= pass_index + 5'd1;
    end
  end

  // follow each beat through the bank read
  logic [1:0] real_delay;
  logic [1:0] last_delay;
  logic [1:0] head_delay;
  logic [5:0] spacing_delay [2];

  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      real_delay <= '0;
      last_delay <= '0;
      head_delay <= '0;
    end else begin
      real_delay <= {real_delay[0], issuing & beat_real};
      last_delay <= {last_delay[0], issuing & beat_last};
      head_delay <= {head_delay[0], issuing & (beat == 10'd0)};
    end
  end

  always_ff @(posedge gclk) begin
    spacing_delay[0] <= spacing;
    spacing_delay[1] <= spacing_delay[0];
  end

  // set up the delay line when a pass's first word arrives
  logic [8:1] insert_above;
  logic [1:0] lane_offset;

  always_ff @(posedge gclk) begin
    if (head_delay[1]) begin
      for (int i = 1; i <= 8; i++) begin
        insert_above[i] <= i > spacing_delay[1][5:2];
      end
      lane_offset <= spacing_delay[1][1:0];
    end
  end

  // arriving word and the one before it
  logic [63:0] newest;
  logic [63:0] previous;
  logic        newest_real;
  logic        newest_last;

  always_ff @(posedge gclk) begin
    newest <= real_delay[1] ? word : '0;
    previous <= newest;
  end

  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      newest_real <= 1'b0;
      newest_last <= 1'b0;
    end else begin
      newest_real <= real_delay[1];
      newest_last <= last_delay[1];
    end
  end

  // Delay line for the earlier sample of each pair. A word enters at stage
  // k / 4 + 1, so it leaves stage 1 while the words k later are newest and
  // previous. Stages above the entry point copy the newest word, which is a
  // flush word whenever the entry point moves up.
  logic [63:0] delay_word [1:9];
  logic [9:1]  delay_real;

  always_ff @(posedge gclk) begin
    delay_word[9] <= newest;
    for (int i = 1; i <= 8; i++) begin
      delay_word[i] <= insert_above[i] ? newest : delay_word[i+1];
    end
  end

  always_ff @(posedge gclk) begin
    if (!core_reset_n || start) begin
      delay_real <= '0;
    end else begin
      delay_real[9] <= newest_real;
      for (int i = 1; i <= 8; i++) begin
        delay_real[i] <= insert_above[i] ? newest_real : delay_real[i+1];
      end
    end
  end

  // select the later samples and encode the earlier ones
  logic [127:0] recent;
  logic [11:0]  encoded_real [4];
  logic [11:0]  encoded_imag [4];
  logic [15:0]  later [4];
  logic [11:0]  digits_real [4];
  logic [11:0]  digits_imag [4];
  logic [8:0]   flips_real [2];
  logic [8:0]   flips_imag [2];
  logic         select_valid;
  logic         select_last;

  assign recent = {newest, previous};

  for (genvar j = 0; j < 4; j++) begin : g_encode
    assign encoded_real[j] = booth_digits(delay_word[1][16*j +: 8]);
    assign encoded_imag[j] = booth_digits(delay_word[1][16*j+8 +: 8]);
  end

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 4; j++) begin
      later[j] <= recent[16 * (j + 32'(lane_offset)) +: 16];
      digits_real[j] <= encoded_real[j];
      digits_imag[j] <= encoded_imag[j];
    end
  end

  // Precompute the sign corrections of each pair, so that the product stage
  // adds one row for them instead of sixteen bits.
  always_ff @(posedge gclk) begin
    for (int p = 0; p < 2; p++) begin
      flips_real[p] <= booth_flips(encoded_real[2*p], 1'b0)
                     + booth_flips(encoded_imag[2*p], 1'b0)
                     + booth_flips(encoded_real[2*p+1], 1'b0)
                     + booth_flips(encoded_imag[2*p+1], 1'b0);
      flips_imag[p] <= booth_flips(encoded_imag[2*p], 1'b0)
                     + booth_flips(encoded_real[2*p], 1'b1)
                     + booth_flips(encoded_imag[2*p+1], 1'b0)
                     + booth_flips(encoded_real[2*p+1], 1'b1);
    end
  end

  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      select_valid <= 1'b0;
      select_last <= 1'b0;
    end else begin
      select_valid <= delay_real[1];
      select_last <= newest_last;
    end
  end

  // products of two sample pairs in carry-save form
  logic [35:0] real_pair [2];
  logic [35:0] imag_pair [2];
  logic        product_valid;
  logic        product_last;

  always_ff @(posedge gclk) begin
    for (int p = 0; p < 2; p++) begin
      real_pair[p] <= reduce_rows(pair_rows({later[2*p+1], later[2*p]},
                                            {digits_real[2*p+1], digits_real[2*p]},
                                            {digits_imag[2*p+1], digits_imag[2*p]},
                                            flips_real[p], 1'b0));
      imag_pair[p] <= reduce_rows(pair_rows({later[2*p+1], later[2*p]},
                                            {digits_real[2*p+1], digits_real[2*p]},
                                            {digits_imag[2*p+1], digits_imag[2*p]},
                                            flips_imag[p], 1'b1));
    end
  end

  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= select_valid;
      product_last <= select_last;
    end
  end

  // accumulate a pass
  logic [27:0] real_total;
  logic [27:0] imag_total;
  logic        pass_end;

  always_ff @(posedge gclk) begin
    if (start || pass_end) begin
      real_total <= '0;
      imag_total <= '0;
    end else if (product_valid) begin
      real_total <= real_total
                  + 28'(real_pair[0][17:0]) + 28'(real_pair[0][35:18])
                  + 28'(real_pair[1][17:0]) + 28'(real_pair[1][35:18])
                  - WORD_OFFSET;
      imag_total <= imag_total
                  + 28'(imag_pair[0][17:0]) + 28'(imag_pair[0][35:18])
                  + 28'(imag_pair[1][17:0]) + 28'(imag_pair[1][35:18])
                  - WORD_OFFSET;
    end
  end

  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      pass_end <= 1'b0;
    end else begin
      pass_end <= product_last;
    end
  end

  // write the table entry
  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      tab_we <= 1'b0;
    end else begin
      tab_we <= pass_end;
    end
  end

  always_ff @(posedge gclk) begin
    if (pass_end) begin
      tab_wdata <= {saturate(imag_total), saturate(real_total)};
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      tab_addr <= '0;
    end else if (tab_we) begin
      tab_addr <= tab_addr + 5'd1;
    end
  end

endmodule
