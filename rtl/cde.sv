// Willet-CDE top level

module cde #(
  parameter int LANES = 10
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] snap_i,
  input  logic [31:0] snap_q,
  input  logic        snap_valid,
  input  logic        snap_start,

  output logic [15:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic core_reset_n;
  logic apb_reset_n;

  cde_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  cde_reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .test_mode   (test_mode),
    .reset_n_out (apb_reset_n)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // APB bridge
  logic        bus_valid;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic [31:0] bus_rdata;
  logic        bus_err;
  logic        irq_core;

  cde_apb_bridge u_apb_bridge (
    .pclk         (pclk),
    .apb_reset_n  (apb_reset_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .bus_valid    (bus_valid),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_done     (bus_done),
    .bus_rdata    (bus_rdata),
    .bus_err      (bus_err),
    .irq_core     (irq_core)
  );

  // registers
  logic        cap_arm;
  logic [9:0]  cap_len;
  logic        cap_armed;
  logic        cap_busy;
  logic        cap_done;
  logic        read_bank;
  logic        sweep_start;
  logic [9:0]  block_len;
  logic        sweep_busy;
  logic        sweep_done;
  logic        search_start;
  logic [11:0] shape_n;
  logic [6:0]  shape_t;
  logic [3:0]  shape_rounds;
  logic [15:0] center;
  logic [15:0] step;
  logic        search_busy;
  logic [2:0]  search_round;
  logic        res_push;
  logic [15:0] res_word;
  logic        res_no_signal;
  logic        dtap_we;
  logic [4:0]  dtap_waddr;
  logic [45:0] dtap_wdata;
  logic        score_we;
  logic [6:0]  score_waddr;
  logic [63:0] score_wdata;
  logic        dtab_ce;
  logic        dtab_we;
  logic [4:0]  dtab_addr;
  logic [45:0] dtab_wdata;
  logic [45:0] dtab_rdata;
  logic        stab_ce;
  logic        stab_we;
  logic [6:0]  stab_addr;
  logic [63:0] stab_wdata;
  logic [63:0] stab_rdata;

  cde_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .bus_valid     (bus_valid),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_done      (bus_done),
    .bus_rdata     (bus_rdata),
    .bus_err       (bus_err),
    .irq_core      (irq_core),
    .cap_arm       (cap_arm),
    .cap_len       (cap_len),
    .cap_armed     (cap_armed),
    .cap_busy      (cap_busy),
    .cap_done      (cap_done),
    .read_bank     (read_bank),
    .sweep_start   (sweep_start),
    .block_len     (block_len),
    .sweep_busy    (sweep_busy),
    .sweep_done    (sweep_done),
    .search_start  (search_start),
    .shape_n       (shape_n),
    .shape_t       (shape_t),
    .shape_rounds  (shape_rounds),
    .center        (center),
    .step          (step),
    .search_busy   (search_busy),
    .search_round  (search_round),
    .res_push      (res_push),
    .res_word      (res_word),
    .res_no_signal (res_no_signal),
    .res_pending   (res_valid),
    .dtap_we       (dtap_we),
    .dtap_waddr    (dtap_waddr),
    .dtap_wdata    (dtap_wdata),
    .score_we      (score_we),
    .score_waddr   (score_waddr),
    .score_wdata   (score_wdata),
    .dtab_ce       (dtab_ce),
    .dtab_we       (dtab_we),
    .dtab_addr     (dtab_addr),
    .dtab_wdata    (dtab_wdata),
    .dtab_rdata    (dtab_rdata),
    .stab_ce       (stab_ce),
    .stab_we       (stab_we),
    .stab_addr     (stab_addr),
    .stab_wdata    (stab_wdata),
    .stab_rdata    (stab_rdata)
  );

  // table memories
  cde_sram_32x46 u_dtap_table (
    .clk   (clk),
    .ce    (dtab_ce),
    .we    (dtab_we),
    .addr  (dtab_addr),
    .wdata (dtab_wdata),
    .rdata (dtab_rdata)
  );

  cde_sram_128x64 u_score_table (
    .clk   (clk),
    .ce    (stab_ce),
    .we    (stab_we),
    .addr  (stab_addr),
    .wdata (stab_wdata),
    .rdata (stab_rdata)
  );

  // capture
  logic        cap_wr_en;
  logic [8:0]  cap_wr_addr;
  logic [63:0] cap_wr_data;

  cde_capture u_capture (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .snap_i       (snap_i),
    .snap_q       (snap_q),
    .snap_valid   (snap_valid),
    .snap_start   (snap_start),
    .arm          (cap_arm),
    .len          (cap_len),
    .armed        (cap_armed),
    .busy         (cap_busy),
    .done         (cap_done),
    .wr_en        (cap_wr_en),
    .wr_addr      (cap_wr_addr),
    .wr_data      (cap_wr_data)
  );

  // bank macros and read port
  logic        seq_rd_valid;
  logic [10:0] seq_rd_sample;
  logic        dtap_rd_valid;
  logic [8:0]  dtap_rd_word;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;
  logic [63:0] read_word;
  logic        a0_ce;
  logic        a0_we;
  logic [7:0]  a0_addr;
  logic [63:0] a0_wdata;
  logic [63:0] a0_rdata;
  logic        a1_ce;
  logic        a1_we;
  logic [7:0]  a1_addr;
  logic [63:0] a1_wdata;
  logic [63:0] a1_rdata;
  logic        b0_ce;
  logic        b0_we;
  logic [7:0]  b0_addr;
  logic [63:0] b0_wdata;
  logic [63:0] b0_rdata;
  logic        b1_ce;
  logic        b1_we;
  logic [7:0]  b1_addr;
  logic [63:0] b1_wdata;
  logic [63:0] b1_rdata;

  cde_bank_read u_bank_read (
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .read_bank      (read_bank),
    .cap_wr_en      (cap_wr_en),
    .cap_wr_addr    (cap_wr_addr),
    .cap_wr_data    (cap_wr_data),
    .seq_rd_valid   (seq_rd_valid),
    .seq_rd_sample  (seq_rd_sample),
    .dtap_rd_valid  (dtap_rd_valid),
    .dtap_rd_word   (dtap_rd_word),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .word           (read_word),
    .a0_ce          (a0_ce),
    .a0_we          (a0_we),
    .a0_addr        (a0_addr),
    .a0_wdata       (a0_wdata),
    .a0_rdata       (a0_rdata),
    .a1_ce          (a1_ce),
    .a1_we          (a1_we),
    .a1_addr        (a1_addr),
    .a1_wdata       (a1_wdata),
    .a1_rdata       (a1_rdata),
    .b0_ce          (b0_ce),
    .b0_we          (b0_we),
    .b0_addr        (b0_addr),
    .b0_wdata       (b0_wdata),
    .b0_rdata       (b0_rdata),
    .b1_ce          (b1_ce),
    .b1_we          (b1_we),
    .b1_addr        (b1_addr),
    .b1_wdata       (b1_wdata),
    .b1_rdata       (b1_rdata)
  );

  cde_sram_256x64 u_bank_a0 (
    .clk   (clk),
    .ce    (a0_ce),
    .we    (a0_we),
    .addr  (a0_addr),
    .wdata (a0_wdata),
    .rdata (a0_rdata)
  );

  cde_sram_256x64 u_bank_a1 (
    .clk   (clk),
    .ce    (a1_ce),
    .we    (a1_we),
    .addr  (a1_addr),
    .wdata (a1_wdata),
    .rdata (a1_rdata)
  );

  cde_sram_256x64 u_bank_b0 (
    .clk   (clk),
    .ce    (b0_ce),
    .we    (b0_we),
    .addr  (b0_addr),
    .wdata (b0_wdata),
    .rdata (b0_rdata)
  );

  cde_sram_256x64 u_bank_b1 (
    .clk   (clk),
    .ce    (b1_ce),
    .we    (b1_we),
    .addr  (b1_addr),
    .wdata (b1_wdata),
    .rdata (b1_rdata)
  );

  // delay-tap unit
  cde_delay_tap u_delay_tap (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .start        (sweep_start),
    .block_len    (block_len),
    .busy         (sweep_busy),
    .done         (sweep_done),
    .rd_valid     (dtap_rd_valid),
    .rd_word      (dtap_rd_word),
    .word         (read_word),
    .tab_we       (dtap_we),
    .tab_addr     (dtap_waddr),
    .tab_wdata    (dtap_wdata)
  );

  // sequencer and divider
  logic                  lane_active;
  logic [LANES-1:0]      lane_load;
  logic [15:0]           lane_h2;
  logic [15:0]           lane_delta0;
  logic [1:0]            restart_root;
  logic [1:0]            clear_root;
  logic                  enable_root;
  logic [LANES*20-1:0]   lane_peak;
  logic [LANES*31-1:0]   lane_sum;
  logic                  div_start;
  logic [19:0]           div_peak;
  logic [11:0]           div_n;
  logic [30:0]           div_sum;
  logic                  div_done;
  logic [23:0]           div_quotient;

  cde_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
    .start         (search_start),
    .shape_n       (shape_n),
    .shape_t       (shape_t),
    .shape_rounds  (shape_rounds),
    .center        (center),
    .step          (step),
    .busy          (search_busy),
    .round         (search_round),
    .rd_valid      (seq_rd_valid),
    .rd_sample     (seq_rd_sample),
    .lane_active   (lane_active),
    .lane_load     (lane_load),
    .lane_h2       (lane_h2),
    .lane_delta0   (lane_delta0),
    .restart_root  (restart_root),
    .clear_root    (clear_root),
    .enable_root   (enable_root),
    .lane_peak     (lane_peak),
    .lane_sum      (lane_sum),
    .div_start     (div_start),
    .div_peak      (div_peak),
    .div_n         (div_n),
    .div_sum       (div_sum),
    .div_done      (div_done),
    .div_quotient  (div_quotient),
    .tab_we        (score_we),
    .tab_addr      (score_waddr),
    .tab_wdata     (score_wdata),
    .res_pending   (res_valid),
    .res_push      (res_push),
    .res_word      (res_word),
    .res_no_signal (res_no_signal)
  );

  cde_divider u_divider (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .start        (div_start),
    .peak         (div_peak),
    .n            (div_n),
    .sum          (div_sum),
    .done         (div_done),
    .quotient     (div_quotient)
  );

  // trial lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cde_lane u_lane (
      .clk          (clk),
      .core_reset_n (core_reset_n),
      .scan_en      (scan_en),
      .active       (lane_active),
      .cfg_load     (lane_load[lane]),
      .cfg_h2       (lane_h2),
      .cfg_delta0   (lane_delta0),
      .restart_root (restart_root),
      .clear_root   (clear_root),
      .enable_root  (enable_root),
      .sample_i     (sample_i),
      .sample_q     (sample_q),
      .peak         (lane_peak[lane*20 +: 20]),
      .sum          (lane_sum[lane*31 +: 31])
    );
  end

  // result port
  cde_result u_result (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .push         (res_push),
    .word         (res_word),
    .no_signal    (res_no_signal),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready)
  );

endmodule
