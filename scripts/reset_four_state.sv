// Four-state reset check

module reset_four_state;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real ClkHalfNs = 0.888889 / 2.0;
  localparam real PclkHalfNs = 2.5;
  localparam real PclkOffsetNs = 1.37;
  localparam real ResetNs = 15.0;
  localparam real SampleNs = 0.010;
  localparam int  WatchPclkCycles = 100;

  logic        clk = 0;
  logic        pclk = 0;
  logic        rst_n = 1;
  logic        presetn = 1;
  logic [31:0] snap_i = '0;
  logic [31:0] snap_q = '0;
  logic        snap_valid = 0;
  logic        snap_start = 0;
  logic [15:0] res_data;
  logic        res_valid;
  logic        res_ready = 0;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  cde dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .snap_i      (snap_i),
    .snap_q      (snap_q),
    .snap_valid  (snap_valid),
    .snap_start  (snap_start),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  initial forever #(ClkHalfNs) clk = ~clk;

  initial begin
    #(PclkOffsetNs);
    forever #(PclkHalfNs) pclk = ~pclk;
  end

  // Judge each output once its own domain has left reset. irq is formed in
  // the clk domain and passes to pclk, so it waits for both.
  logic core_known = 0;
  logic apb_known = 0;
  int   errors = 0;
  int   samples = 0;

  function automatic void judge(input string name, input logic [31:0] value, input int width, input string when);
    logic [31:0] mask;

    mask = width == 32 ? 32'hFFFF_FFFF : (32'd1 << width) - 1;
    if ($isunknown(value & mask)) begin
      errors++;
      if (errors <= 20)
        $display("%9.3f ns  %s is %0h %s", $realtime, name, value & mask, when);
    end
  endfunction

  task automatic judge_outputs(input string when);
    samples++;
    if (core_known)
      judge("res_valid", 32'(res_valid), 1, when);
    if (apb_known) begin
      judge("apb_pready", 32'(apb_pready), 1, when);
      judge("apb_pslverr", 32'(apb_pslverr), 1, when);
      judge("apb_prdata", apb_prdata, 32, when);
    end
    if (core_known && apb_known)
      judge("irq", 32'(irq), 1, when);
  endtask

  // sample after every edge of either clock
  always @(posedge clk) #(SampleNs) judge_outputs("after a clk edge");
  always @(posedge pclk) #(SampleNs) judge_outputs("after a pclk edge");

  // catch a change to X between edges
  always @(res_valid or apb_pready or apb_pslverr or apb_prdata or irq) judge_outputs("on a change");

  // Hold both resets low for the minimum length and release them between
  // edges, then wait the two edges of each clock that end the reset.
  task automatic pulse_resets(input logic core, input logic apb, input string what);
    #(0.77);
    $display("%9.3f ns  %s: reset low for %0.1f ns", $realtime, what, ResetNs);
    if (core) rst_n = 0;
    if (apb) presetn = 0;
    #(ResetNs);
    if (core) rst_n = 1;
    if (apb) presetn = 1;
    fork
      if (apb) begin
        repeat (2) @(posedge pclk);
        #(SampleNs);
      end
      if (core) begin
        repeat (2) @(posedge clk);
        #(SampleNs);
      end
    join
    $display("%9.3f ns  %s: reset ended", $realtime, what);
  endtask

  task automatic report_outputs(input string what);
    $display("%9.3f ns  %s: res_valid %b apb_pready %b apb_pslverr %b irq %b apb_prdata %h res_data %h scan_out %h",
             $realtime, what, res_valid, apb_pready, apb_pslverr, irq, apb_prdata, res_data, scan_out);
  endtask

  initial begin
    // start from unknown state with both resets high
    $display("reset_four_state: every register starts unknown, test_mode 0, scan_en 0");
    #(10.2);
    report_outputs("before reset");
    if (!$isunknown({res_valid, apb_pready, apb_pslverr, irq, apb_prdata})) begin
      $display("FAIL reset_four_state the outputs were known before any reset, so the start was not unknown");
      $finish;
    end

    // both resets together
    pulse_resets(1, 1, "rst_n and presetn");
    core_known = 1;
    apb_known = 1;
    judge_outputs("at the end of reset");
    report_outputs("after reset");
    repeat (WatchPclkCycles) @(posedge pclk);
    report_outputs("after the watch");

    // each reset alone
    pulse_resets(1, 0, "rst_n alone");
    repeat (WatchPclkCycles) @(posedge pclk);
    report_outputs("after the watch");
    pulse_resets(0, 1, "presetn alone");
    repeat (WatchPclkCycles) @(posedge pclk);
    report_outputs("after the watch");

    #(SampleNs * 2);
    if (errors == 0)
      $display("PASS reset_four_state %0d samples of 5 control outputs, none unknown after reset", samples);
    else
      $display("FAIL reset_four_state %0d unknown control output samples after reset", errors);
    $finish;
  end

endmodule
