// APB3 master

class cde_tb_apb;

  localparam int TimeoutCycles = 400;

  virtual cde_tb_if vif;
  bit               reset_seen;
  int               transfers;
  longint           done_pclk;

  function new(virtual cde_tb_if vif);
    this.vif = vif;
    reset_seen = 0;
    transfers = 0;
    done_pclk = 0;
  endfunction

  task automatic start();
    vif.psel = 0;
    vif.penable = 0;
    vif.pwrite = 0;
    vif.paddr = '0;
    vif.pwdata = '0;
    fork
      forever begin
        @(negedge vif.presetn);
        reset_seen = 1;
      end
    join_none
  endtask

  task automatic release_bus();
    vif.psel = 0;
    vif.penable = 0;
    vif.pwrite = 0;
  endtask

  // One transfer. Inputs change 1 ns after a rising edge of pclk and outputs
  // are sampled 1 ns before the next one. With align clear, the setup phase
  // starts at once, so the caller must keep away from a pclk edge. A fall of
  // presetn during the transfer aborts it, as the master shares that reset.
  task automatic transfer(input logic align, input logic write, input logic [11:0] addr,
                          input logic [31:0] wdata, output logic [31:0] rdata,
                          output logic error, output logic aborted, output int waits);
    rdata = '0;
    error = 0;
    aborted = 0;
    waits = 0;
    reset_seen = 0;
    if (align) begin
      @(posedge vif.pclk);
      #1;
    end

    // setup phase
    vif.psel = 1;
    vif.penable = 0;
    vif.pwrite = write;
    vif.paddr = addr;
    vif.pwdata = write ? wdata : {addr, addr, addr[7:0]};
    @(posedge vif.pclk);
    #1;
    if (reset_seen) begin
      release_bus();
      aborted = 1;
      return;
    end

    // access phase until pready
    vif.penable = 1;
    forever begin
      #3;
      if (reset_seen) begin
        release_bus();
        aborted = 1;
        return;
      end
      if (vif.pready) break;
      @(posedge vif.pclk);
      #1;
      waits++;
      if (waits > TimeoutCycles)
        bench_fail($sformatf("apb: no pready within %0d cycles for a %s of 0x%03h", TimeoutCycles,
                             direction(write), addr));
    end
    rdata = vif.prdata;
    error = vif.pslverr;
    @(posedge vif.pclk);
    #1;
    done_pclk = vif.pclk_cycles;
    release_bus();
    if (reset_seen) aborted = 1;
    transfers++;
  endtask

endclass
