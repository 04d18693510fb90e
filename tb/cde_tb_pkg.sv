// Willet-CDE testbench classes

package cde_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] AddrId        = 12'h000;
  localparam logic [11:0] AddrCtrl      = 12'h004;
  localparam logic [11:0] AddrStatus    = 12'h008;
  localparam logic [11:0] AddrIntStatus = 12'h00C;
  localparam logic [11:0] AddrIntEnable = 12'h010;
  localparam logic [11:0] AddrError     = 12'h014;
  localparam logic [11:0] AddrCapLen    = 12'h018;
  localparam logic [11:0] AddrShape     = 12'h01C;
  localparam logic [11:0] AddrCenter    = 12'h020;
  localparam logic [11:0] AddrStep      = 12'h024;
  localparam logic [11:0] AddrResult    = 12'h028;
  localparam logic [11:0] AddrBlock     = 12'h02C;
  localparam logic [11:0] AddrBridge    = 12'h0FC;
  localparam logic [11:0] AddrDtap      = 12'h400;
  localparam logic [11:0] AddrScores    = 12'h800;

  // command bits
  localparam logic [31:0] CmdArm      = 32'h1;
  localparam logic [31:0] CmdSweep    = 32'h2;
  localparam logic [31:0] CmdSearch   = 32'h4;
  localparam logic [31:0] CmdNewBlock = 32'h8;

  // status bits
  localparam logic [31:0] StCapArmed   = 32'h001;
  localparam logic [31:0] StCapBusy    = 32'h002;
  localparam logic [31:0] StCapWaiting = 32'h004;
  localparam logic [31:0] StReadBank   = 32'h008;
  localparam logic [31:0] StSweepBusy  = 32'h010;
  localparam logic [31:0] StSearchBusy = 32'h020;
  localparam logic [31:0] StResPending = 32'h040;
  localparam logic [31:0] StNoSignal   = 32'h080;
  localparam logic [31:0] StRound      = 32'h700;

  // interrupt, error and bridge bits
  localparam logic [31:0] IntResult         = 32'h1;
  localparam logic [31:0] IntSweepDone      = 32'h2;
  localparam logic [31:0] IntCaptureDone    = 32'h4;
  localparam logic [31:0] IntError          = 32'h8;
  localparam logic [31:0] ErrBadLength      = 32'h1;
  localparam logic [31:0] ErrBadShape       = 32'h2;
  localparam logic [31:0] ErrBusy           = 32'h4;
  localparam logic [31:0] ErrNoBlock        = 32'h8;
  localparam logic [31:0] BridgeCoreReset   = 32'h1;
  localparam logic [31:0] BridgeCoreInReset = 32'h2;

  // result port back-pressure
  localparam int ReadyAlways = 0;
  localparam int ReadyRandom = 1;
  localparam int ReadyLow    = 2;

  // reset kinds
  localparam int ResetCore = 0;
  localparam int ResetApb  = 1;
  localparam int ResetBoth = 2;

  localparam int  RoundBudget = 320;
  localparam real ResetMinNs  = 15.0;

  // stepped accesses at unit state edges
  localparam int EdgeWindow   = 10;
  localparam int StepEdges    = 4;
  localparam int RearmLength  = 5;
  localparam int RunStepFirst = 48;

  bit    failed = 0;
  string test_name = "";

  // Print the failure and end the run. Only the first failure is printed,
  // because the processes still running may report its consequences.
  task automatic bench_fail(input string what);
    if (!failed) $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, what, $realtime);
    failed = 1;
    $finish;
    #1;
  endtask

  // Name strings by a function, because a conditional between string
  // literals of two lengths is padded as a vector.
  function automatic string direction(input int write);
    if (write != 0) return "write";
    return "read";
  endfunction

  function automatic string access_name(input int access);
    case (access)
      0:       return "read";
      1:       return "write";
      default: return "delay-tap read";
    endcase
  endfunction

  function automatic string extreme_case(input int index);
    case (index)
      0:       return "fullscale";
      1:       return "tiny";
      2:       return "tap1";
      default: return "saturated";
    endcase
  endfunction

  `include "cde_tb_apb.svh"
  `include "cde_tb_snapshot.svh"
  `include "cde_tb_result.svh"
  `include "cde_tb_env.svh"

endpackage
