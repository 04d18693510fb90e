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
  // weight, 256 * (1 + 4 + 16 + 64) for the four rows of one product. A pair
  // of samples has four products in each component.
  localparam logic [17:0] PRODUCT_OFFSET = 18'(256 * 85);
  localparam logic [17:0] PAIR_OFFSET = 4 * PRODUCT_OFFSET;
  localparam int          FLUSH_BEATS = 8;

  // Radix-4 Booth rows of x times c, negated on request, plus PRODUCT_OFFSET
  function automatic logic [17:0] booth_rows(
    input logic [7:0] x,
    input logic [7:0] c,
    input logic       negative
  );
    logic [8:0] digits;
    logic [8:0] single;
    logic [8:0] double;
    logic [8:0] row;
    logic       one;
    logic       two;
    logic       flip;

    digits = {c, 1'b0};
    single = {x[7], x};
    double = {x, 1'b0};
    booth_rows = '0;
    for (int j = 0; j < 4; j++) begin
      one = digits[2*j+1] ^ digits[2*j];
      two = (digits[2*j+2] & ~digits[2*j+1] & ~digits[2*j]) | (~digits[2*j+2] & digits[2*j+1] & digits[2*j]);
      flip = digits[2*j+2] ^ negative;
      row = (({9{one}} & single) | ({9{two}} & double)) ^ {9{flip}};
      booth_rows = booth_rows + (18'({~row[8], row[7:0]}) << (2 * j)) + (18'(flip) << (2 * j));
    end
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

  // Read requests. Every pass reads the block in order and then sends
  // FLUSH_BEATS zero words, which pushes the block's last word through the
  // window and makes every product with n + k >= L zero.
  logic        issuing;
  logic [9:0]  beat;
  logic        beat_real;
  logic        beat_last;
  logic [4:0]  pass_index;
  logic [9:0]  next_beat;
  logic [10:0] last_beat;

  assign next_beat = beat + 10'd1;
  assign last_beat = {1'b0, block_len} + 11'(FLUSH_BEATS - 1);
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

  // Window of ten words, newest at the top. Word 0 is the previous cycle's
  // word 1, so the products read it a cycle after the spacing select.
  logic [63:0]  window [10];
  logic [639:0] window_bits;
  logic [9:1]   window_real;
  logic         window_last;
  logic [4:0]   select_index;

  always_ff @(posedge gclk) begin
    window[9] <= real_delay[1] ? word : '0;
    for (int i = 0; i < 9; i++) begin
      window[i] <= window[i+1];
    end
  end

  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      window_real <= '0;
      window_last <= 1'b0;
    end else begin
      window_real <= {real_delay[1], window_real[9:2]};
      window_last <= last_delay[1];
    end
  end

  // The request side is two beats into the same pass when its first word
  // arrives, so the pass index is still that of the arriving word.
  always_ff @(posedge gclk) begin
    if (head_delay[1]) begin
      select_index <= pass_index;
    end
  end

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      window_bits[64*i +: 64] = window[i];
    end
  end

  // select the four samples k later
  logic [15:0] far [4];
  logic        select_valid;
  logic        select_last;

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 4; j++) begin
      far[j] <= window_bits[16 * (5 + j + 32'(select_index)) +: 16];
    end
  end

  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      select_valid <= 1'b0;
      select_last <= 1'b0;
    end else begin
      select_valid <= window_real[1];
      select_last <= window_last;
    end
  end

  // products of two sample pairs
  logic [17:0] real_low;
  logic [17:0] real_high;
  logic [17:0] imag_low;
  logic [17:0] imag_high;
  logic [17:0] real_pair [2];
  logic [17:0] imag_pair [2];
  logic        product_valid;
  logic        product_last;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      real_pair[p] = - PAIR_OFFSET;
      imag_pair[p] = - PAIR_OFFSET;
      for (int j = 2 * p; j < 2 * p + 2; j++) begin
        real_pair[p] = real_pair[p]
                     + booth_rows(far[j][7:0], window[0][16*j +: 8], 1'b0)
                     + booth_rows(far[j][15:8], window[0][16*j+8 +: 8], 1'b0);
        imag_pair[p] = imag_pair[p]
                     + booth_rows(far[j][7:0], window[0][16*j+8 +: 8], 1'b0)
                     + booth_rows(far[j][15:8], window[0][16*j +: 8], 1'b1);
      end
    end
  end

  always_ff @(posedge gclk) begin
    real_low <= real_pair[0];
    real_high <= real_pair[1];
    imag_low <= imag_pair[0];
    imag_high <= imag_pair[1];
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
      real_total <= real_total + 28'(signed'(real_low)) + 28'(signed'(real_high));
      imag_total <= imag_total + 28'(signed'(imag_low)) + 28'(signed'(imag_high));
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
