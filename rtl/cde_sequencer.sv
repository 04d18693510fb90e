// Pruning sequencer

module cde_sequencer #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                core_reset_n,
  input  logic                scan_en,

  input  logic                start,
  input  logic [11:0]         shape_n,
  input  logic [6:0]          shape_t,
  input  logic [3:0]          shape_rounds,
  input  logic [15:0]         center,
  input  logic [15:0]         step,
  output logic                busy,
  output logic [2:0]          round,

  output logic                rd_valid,
  output logic [10:0]         rd_sample,

  output logic                lane_active,
  output logic [LANES-1:0]    lane_load,
  output logic [15:0]         lane_h2,
  output logic [15:0]         lane_delta0,
  output logic [1:0]          restart_root,
  output logic [1:0]          clear_root,
  output logic                enable_root,
  input  logic [LANES*20-1:0] lane_peak,
  input  logic [LANES*31-1:0] lane_sum,

  output logic                div_start,
  output logic [19:0]         div_peak,
  output logic [11:0]         div_n,
  output logic [30:0]         div_sum,
  input  logic                div_done,
  input  logic [23:0]         div_quotient,

  output logic                tab_we,
  output logic [6:0]          tab_addr,
  output logic [63:0]         tab_wdata,

  input  logic                res_pending,
  output logic                res_push,
  output logic [15:0]         res_word,
  output logic                res_no_signal
);

  localparam int HALF = LANES / 2;
  localparam logic [3:0] LAST_LANE = 4'(LANES - 1);
  localparam logic [2:0] HORNER_STEPS = 3'd6;
  localparam logic [2:0] DRAIN_CYCLES = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    SETUP,
    LOAD,
    DATA,
    DRAIN,
    DIVIDE,
    RESULT
  } state_t;

  // multiply by floor(LANES / 2)
  function automatic logic [15:0] times_half(input logic [15:0] value);
    logic [15:0] total;
    total = '0;
    for (int b = 0; b < 4; b++) begin
      if (HALF[b]) begin
        total = total + (value << b);
      end
    end
    return total;
  endfunction

  state_t      state;
  logic [2:0]  round_last;
  logic [11:0] n_reg;
  logic [5:0]  tap_last;
  logic [5:0]  half_taps;
  logic [2:0]  horner_left;
  logic [14:0] acc_center;
  logic [14:0] acc_step;
  logic [15:0] step_h;
  logic [15:0] step_d;
  logic [15:0] best_h;
  logic [15:0] best_d;
  logic [23:0] best_score;
  logic [15:0] run_h;
  logic [15:0] run_d;
  logic [10:0] addr;
  logic [10:0] base;
  logic [5:0]  tap_left;
  logic [10:0] out_left;
  logic        first_tap;
  logic        flush;
  logic        clear_next;
  logic        enable_next;
  logic [2:0]  drain_left;
  logic [LANES-1:0] fetch_select;
  logic [3:0]  score_lane;
  logic        zero_sum;
  logic        zero_all;
  logic        no_signal;
  logic        div_kick;

  // state decodes
  logic accept;
  logic horner_step;
  logic horner_done;
  logic load_last;
  logic tap_end;
  logic data_end;
  logic drain_end;
  logic round_end;
  logic search_end;
  logic next_round;

  assign accept      = start && state == IDLE;
  assign horner_step = horner_left != '0;
  assign horner_done = state == INIT && !horner_step;
  assign load_last   = state == LOAD && lane_load[LANES-1];
  assign tap_end     = tap_left == '0;
  assign data_end    = state == DATA && tap_end && out_left == '0;
  assign drain_end   = state == DRAIN && drain_left == '0;
  assign round_end   = div_done && score_lane == LAST_LANE;
  assign search_end  = round_end && round == round_last;
  assign next_round  = round_end && !search_end;

  // hypothesis arithmetic
  logic [15:0] horner_operand;
  logic [15:0] first_h;
  logic [15:0] first_d;
  logic [15:0] next_step_d;
  logic        horner_bit;

  assign horner_bit     = half_taps[horner_left - 3'd1];
  assign horner_operand = state == INIT ? step_h : {1'b0, step_h[15:1]};
  assign first_h        = best_h - times_half(step_h);
  assign first_d        = best_d - times_half(step_d);
  assign next_step_d    = horner_operand - {acc_step, 1'b0};

  // lane operand select
  logic [19:0] fetch_peak;
  logic [30:0] fetch_sum;

  always_comb begin
    fetch_peak = '0;
    fetch_sum  = '0;
    for (int i = 0; i < LANES; i++) begin
      fetch_peak = fetch_peak | (lane_peak[i*20 +: 20] & {20{fetch_select[i]}});
      fetch_sum  = fetch_sum | (lane_sum[i*31 +: 31] & {31{fetch_select[i]}});
    end
  end

  // state machine
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= INIT;
          end
        end
        INIT: begin
          if (!horner_step) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= LOAD;
        end
        LOAD: begin
          if (lane_load[LANES-1]) begin
            state <= DATA;
          end
        end
        DATA: begin
          if (data_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_end) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (search_end) begin
            state <= RESULT;
          end else if (next_round) begin
            state <= SETUP;
          end
        end
        RESULT: begin
          if (!res_pending) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // search status
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      busy      <= 1'b0;
      round     <= '0;
      no_signal <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end else if (res_push) begin
        busy <= 1'b0;
      end

      if (accept) begin
        round <= '0;
      end else if (next_round) begin
        round <= round + 3'd1;
      end

      if (accept) begin
        no_signal <= 1'b0;
      end else if (round_end && zero_all && zero_sum) begin
        no_signal <= 1'b1;
      end
    end
  end

  // lane control
  // The lane clock runs from the cycle before the first load to the edge
  // that loads the last peak and sum. The enable is decoded from the state
  // alone, so the root drives nothing but the lanes.
  logic lane_clocked;

  assign lane_clocked = horner_done || next_round || state == SETUP || state == LOAD || state == DATA
                        || (state == DRAIN && drain_left > 3'd1);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      lane_active <= 1'b0;
      lane_load   <= '0;
    end else begin
      lane_active <= lane_clocked;

      if (state == SETUP) begin
        lane_load <= LANES'(1);
      end else begin
        lane_load <= lane_load << 1;
      end
    end
  end

  // read requests and lane roots
  // The roots load one edge after the request (restart) and two edges after
  // it (clear, enable), so that their clones meet the sample in each lane.
  // Each root bit is its own kept register, because synthesis would merge
  // equal registers and give one root all the clones of both bits.
  (* keep *) logic restart_phase_root;
  (* keep *) logic restart_delta_root;
  (* keep *) logic clear_real_root;
  (* keep *) logic clear_imag_root;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      rd_valid           <= 1'b0;
      flush              <= 1'b0;
      clear_next         <= 1'b0;
      enable_next        <= 1'b0;
      restart_phase_root <= 1'b0;
      restart_delta_root <= 1'b0;
      clear_real_root    <= 1'b0;
      clear_imag_root    <= 1'b0;
      enable_root        <= 1'b0;
    end else begin
      if (load_last) begin
        rd_valid <= 1'b1;
      end else if (data_end) begin
        rd_valid <= 1'b0;
      end

      flush              <= data_end;
      restart_phase_root <= rd_valid && first_tap;
      restart_delta_root <= rd_valid && first_tap;
      clear_next         <= (rd_valid && first_tap) || flush;
      enable_next        <= rd_valid;
      clear_real_root    <= clear_next;
      clear_imag_root    <= clear_next;
      enable_root        <= enable_next;
    end
  end

  assign restart_root = {restart_delta_root, restart_phase_root};
  assign clear_root   = {clear_imag_root, clear_real_root};

  // divider and table strobes
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      div_kick <= 1'b0;
      tab_we   <= 1'b0;
    end else begin
      div_kick <= drain_end;
      tab_we   <= div_done;
    end
  end

  assign div_start = div_kick || (div_done && score_lane != LAST_LANE);
  assign res_push  = state == RESULT && !res_pending;

  // datapath clock
  logic gclk;

  cde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy | ~core_reset_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // shape
  always_ff @(posedge gclk) begin
    if (accept) begin
      n_reg      <= shape_n;
      tap_last   <= 6'(shape_t - 7'd1);
      half_taps  <= shape_t[6:1];
      round_last <= 3'(shape_rounds - 4'd1);
    end
  end

  // products with (1 - 2c), by shift and add from the top bit of c
  always_ff @(posedge gclk) begin
    if (accept || drain_end) begin
      horner_left <= HORNER_STEPS;
      acc_center  <= '0;
      acc_step    <= '0;
    end else if (horner_step) begin
      horner_left <= horner_left - 3'd1;
      acc_step    <= {acc_step[13:0], 1'b0} + (horner_bit ? horner_operand[14:0] : 15'd0);
      if (state == INIT) begin
        acc_center <= {acc_center[13:0], 1'b0} + (horner_bit ? best_h[14:0] : 15'd0);
      end
    end
  end

  // center and step
  // The next round's center delta, C (1 - 2c), is the winning lane's own
  // delta0, so it is kept with the winner instead of being multiplied again.
  always_ff @(posedge gclk) begin
    if (accept) begin
      best_h <= center;
      step_h <= step;
    end else if (horner_done) begin
      best_d <= best_h - {acc_center, 1'b0};
      step_d <= next_step_d;
    end else if (div_done) begin
      if (score_lane == '0 || div_quotient < best_score) begin
        best_score <= div_quotient;
        best_h     <= run_h;
        best_d     <= run_d;
      end
      if (next_round) begin
        step_h <= {1'b0, step_h[15:1]};
        step_d <= next_step_d;
      end
    end
  end

  // lane hypotheses, once for the loads and again for the scores
  always_ff @(posedge gclk) begin
    if (state == SETUP || drain_end) begin
      run_h <= first_h;
      run_d <= first_d;
    end else if (state == LOAD || div_done) begin
      run_h <= run_h + step_h;
      run_d <= run_d + step_d;
    end
  end

  assign lane_h2     = {run_h[14:0], 1'b0};
  assign lane_delta0 = run_d;

  // sample addresses
  always_ff @(posedge gclk) begin
    if (load_last) begin
      addr      <= '0;
      base      <= '0;
      tap_left  <= tap_last;
      out_left  <= 11'(n_reg - 12'd1);
      first_tap <= 1'b1;
    end else if (state == DATA) begin
      first_tap <= tap_end;
      if (tap_end) begin
        addr     <= base + 11'd1;
        base     <= base + 11'd1;
        tap_left <= tap_last;
        out_left <= out_left - 11'd1;
      end else begin
        addr     <= addr + 11'd1;
        tap_left <= tap_left - 6'd1;
      end
    end
  end

  assign rd_sample = addr;

  // pipeline drain
  always_ff @(posedge gclk) begin
    if (data_end) begin
      drain_left <= DRAIN_CYCLES;
    end else if (state == DRAIN) begin
      drain_left <= drain_left - 3'd1;
    end
  end

  // divider operands, fetched one division ahead
  always_ff @(posedge gclk) begin
    if (data_end) begin
      fetch_select <= LANES'(1);
    end else if (drain_end || div_start) begin
      fetch_select <= fetch_select << 1;
      div_peak     <= fetch_peak;
      div_sum      <= fetch_sum;
    end

    if (div_start) begin
      zero_sum <= div_sum == '0;
    end
  end

  assign div_n = n_reg;

  // score table entries
  always_ff @(posedge gclk) begin
    if (drain_end) begin
      score_lane <= '0;
    end else if (div_done) begin
      score_lane <= score_lane + 4'd1;
      zero_all   <= score_lane == '0 ? zero_sum : zero_all && zero_sum;
      tab_addr   <= {round, score_lane};
      tab_wdata  <= {16'd0, zero_sum, score_lane, round, run_h, div_quotient};
    end
  end

  assign res_word      = best_h;
  assign res_no_signal = no_signal;

endmodule
