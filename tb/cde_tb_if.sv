// Testbench signals of the cde ports

interface cde_tb_if;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks, resets and their edge counts
  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  longint      clk_cycles;
  longint      pclk_cycles;
  longint      setup_cycle;
  longint      setup_pclk;
  real         clk_edge_ns;
  real         pclk_edge_ns;

  // pclk rising edge held back to a set clk cycle
  logic        pclk_lock;
  longint      pclk_lock_cycle;

  // snapshot and result ports
  logic [31:0] snap_i;
  logic [31:0] snap_q;
  logic        snap_valid;
  logic        snap_start;
  logic [15:0] res_data;
  logic        res_valid;
  logic        res_ready;

  // APB port and interrupt
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

endinterface
