// Willet-CDE top-level testbench

module cde_tb;

  import cde_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  cde_tb_if u_if ();

  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  real         clk_period_ns;
  real         pclk_offset_ns;
  int          seed;

  // Drive every input from a module process, 1 ps after the classes set it.
  // Continuous logic behind a variable that only class code writes through
  // the virtual interface is not rescheduled by the simulator, so a netlist
  // would see stale inputs.
  logic        drive_rst_n = 0;
  logic        drive_presetn = 0;
  logic [31:0] drive_snap_i = '0;
  logic [31:0] drive_snap_q = '0;
  logic        drive_snap_valid = 0;
  logic        drive_snap_start = 0;
  logic        drive_res_ready = 0;
  logic        drive_psel = 0;
  logic        drive_penable = 0;
  logic        drive_pwrite = 0;
  logic [11:0] drive_paddr = '0;
  logic [31:0] drive_pwdata = '0;

  always @(u_if.rst_n) #0.001 drive_rst_n = u_if.rst_n;
  always @(u_if.presetn) #0.001 drive_presetn = u_if.presetn;
  always @(u_if.snap_i) #0.001 drive_snap_i = u_if.snap_i;
  always @(u_if.snap_q) #0.001 drive_snap_q = u_if.snap_q;
  always @(u_if.snap_valid) #0.001 drive_snap_valid = u_if.snap_valid;
  always @(u_if.snap_start) #0.001 drive_snap_start = u_if.snap_start;
  always @(u_if.res_ready) #0.001 drive_res_ready = u_if.res_ready;
  always @(u_if.psel) #0.001 drive_psel = u_if.psel;
  always @(u_if.penable) #0.001 drive_penable = u_if.penable;
  always @(u_if.pwrite) #0.001 drive_pwrite = u_if.pwrite;
  always @(u_if.paddr) #0.001 drive_paddr = u_if.paddr;
  always @(u_if.pwdata) #0.001 drive_pwdata = u_if.pwdata;

  cde dut (
    .clk         (u_if.clk),
    .rst_n       (drive_rst_n),
    .snap_i      (drive_snap_i),
    .snap_q      (drive_snap_q),
    .snap_valid  (drive_snap_valid),
    .snap_start  (drive_snap_start),
    .res_data    (u_if.res_data),
    .res_valid   (u_if.res_valid),
    .res_ready   (drive_res_ready),
    .pclk        (u_if.pclk),
    .presetn     (drive_presetn),
    .apb_psel    (drive_psel),
    .apb_penable (drive_penable),
    .apb_pwrite  (drive_pwrite),
    .apb_paddr   (drive_paddr),
    .apb_pwdata  (drive_pwdata),
    .apb_prdata  (u_if.prdata),
    .apb_pready  (u_if.pready),
    .apb_pslverr (u_if.pslverr),
    .irq         (u_if.irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks. Each edge time is noted, so that resets can be kept away from it.
  initial begin
    u_if.clk = 0;
    u_if.clk_cycles = 0;
    u_if.clk_edge_ns = 0.0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.888889;
    forever begin
      #(clk_period_ns / 2.0);
      u_if.clk = ~u_if.clk;
      u_if.clk_edge_ns = $realtime;
    end
  end

  // Start pclk at an odd offset that moves with the seed, so that each run
  // meets the two clocks at another phase.
  initial begin
    int offset_seed;

    u_if.pclk = 0;
    u_if.pclk_cycles = 0;
    u_if.pclk_edge_ns = 0.0;
    u_if.setup_cycle = 0;
    u_if.setup_pclk = 0;
    u_if.pclk_lock = 0;
    u_if.pclk_lock_cycle = 0;
    if (!$value$plusargs("seed=%d", offset_seed)) offset_seed = 1;
    pclk_offset_ns = 1.3 + 0.173 * (offset_seed % 29);
    #(pclk_offset_ns);
    forever begin
      #2.5;

      // On request, stretch the low phase so that pclk rises 0.3 clk periods
      // after the rising edge of clk that brings clk_cycles to the requested
      // count. Every access started there crosses in the same number of clk
      // cycles, so a run can step an access one clk cycle at a time.
      if (!u_if.pclk && u_if.pclk_lock) begin
        forever begin
          @(posedge u_if.clk);
          #(0.3 * clk_period_ns);
          if (u_if.clk_cycles >= u_if.pclk_lock_cycle) break;
        end
        u_if.pclk_lock = 0;
      end

      u_if.pclk = ~u_if.pclk;
      u_if.pclk_edge_ns = $realtime;
    end
  end

  always @(posedge u_if.clk) u_if.clk_cycles <= u_if.clk_cycles + 1;

  // count pclk edges and note the edge that samples each setup phase
  always @(posedge u_if.pclk) begin
    u_if.pclk_cycles = u_if.pclk_cycles + 1;
    if (u_if.psel && !u_if.penable) begin
      u_if.setup_cycle = u_if.clk_cycles;
      u_if.setup_pclk = u_if.pclk_cycles;
    end
  end

  // APB outputs and irq stay low while presetn is low and two edges after.
  // At power-up they are judged once the reset has lasted three edges.
  int apb_reset_edges = 3;

  always @(posedge u_if.pclk) begin
    if (!u_if.presetn) apb_reset_edges <= 3;
    else if (apb_reset_edges > 0) apb_reset_edges <= apb_reset_edges - 1;
  end

  always @(negedge u_if.pclk) begin
    if (apb_reset_edges > 0 && u_if.pclk_cycles > 3 && (u_if.pready || u_if.pslverr || u_if.prdata != '0 || u_if.irq))
      bench_fail($sformatf("APB outputs not low in the presetn window: pready %0b pslverr %0b prdata %08h irq %0b",
                           u_if.pready, u_if.pslverr, u_if.prdata, u_if.irq));
  end

  initial begin
    cde_tb_env env;
    string     name;
    string     case_dir;
    longint    limit_ns;

    u_if.rst_n = 0;
    u_if.presetn = 0;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.888889;
    test_name = name;
    $display("test %s, seed %0d, clk %0.6f ns", name, seed, clk_period_ns);

    // watchdog
    case (name)
      "workload":  limit_ns = 900_000;
      "extremes":  limit_ns = 700_000;
      "reset_min": limit_ns = 900_000;
      default:     limit_ns = 400_000;
    endcase
    fork
      begin
        #(limit_ns * 1.0);
        bench_fail($sformatf("watchdog: the run did not end within %0d ns", limit_ns));
      end
    join_none

    env = new(u_if, seed, case_dir, clk_period_ns);
    env.run();
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
