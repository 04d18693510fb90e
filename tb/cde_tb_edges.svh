// Testbench run on unit state edges, included in the environment class

  // stepped accesses

  // Hold the next rising edge of pclk back to the clk edge that brings
  // clk_cycles to cycle, or to the first one it can reach for cycle 0.
  task automatic lock_pclk(input longint cycle, output longint base);
    vif.pclk_lock_cycle = cycle;
    vif.pclk_lock = 1;
    do @(posedge vif.pclk); while (vif.pclk_lock);
    base = vif.clk_cycles;
    if (cycle != 0 && base != cycle)
      fail($sformatf("bench: pclk locked to clk cycle %0d, requested %0d", base, cycle));
  endtask

  // start an access 1 ns after the pclk edge just taken
  task automatic step_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    logic error;
    logic aborted;
    int   waits;

    #1;
    apb.transfer(1'b0, write, addr, wdata, rdata, error, aborted, waits);
    if (error || aborted) fail($sformatf("stepped %s of 0x%03h ended with pslverr", direction(write), addr));
  endtask

  function automatic string command_name(input logic [31:0] command);
    case (command)
      CmdArm:                           return "ARM";
      CmdSweep:                         return "SWEEP";
      CmdSearch:                        return "SEARCH";
      CmdArm | CmdSweep | CmdNewBlock:  return "ARM|SWEEP|NEW_BLOCK";
      CmdArm | CmdSearch | CmdNewBlock: return "ARM|SEARCH|NEW_BLOCK";
      default:                          return $sformatf("CTRL %08h", command);
    endcase
  endfunction

  function automatic string side_name(input int after);
    if (after != 0) return "after";
    return "before";
  endfunction

  function automatic string taken_name(input int taken);
    if (taken != 0) return "taken";
    return "refused";
  endfunction

  function automatic string waiting_name(input bit waiting);
    if (waiting) return "CAP_WAITING";
    return "no CAP_WAITING";
  endfunction

  // Check that the stage never goes back as the access lands later against
  // the edge, and that the window shows the first and last stage named. An
  // access lands later at lower offsets where the stages descend.
  task automatic check_order(input int stages [EdgeWindow], input int first_offset, input bit descending,
                             input int first_stage, input int last_stage, input string what);
    int seen_first;
    int seen_last;
    int change;

    seen_first = 0;
    seen_last = 0;
    for (int k = 0; k < EdgeWindow; k++) begin
      if (stages[k] == first_stage) seen_first++;
      if (stages[k] == last_stage) seen_last++;
    end
    for (int k = 1; k < EdgeWindow; k++) begin
      change = stages[k] - stages[k - 1];
      if (descending ? change > 0 : change < 0)
        fail($sformatf("%s: stage %0d at offset %0d follows stage %0d at offset %0d, out of order", what,
                       stages[k], first_offset + k, stages[k - 1], first_offset + k - 1));
    end
    if (seen_first == 0 || seen_last == 0)
      fail($sformatf("bench: %s: the window from offset %0d does not span the edge", what, first_offset));
  endtask

  // capture completion

  // One capture of the block of slot, its last beat taken at the clk edge
  // base + offset, and one access started from the fourth pclk edge after
  // base. CAP_LEN is left at a legal length for the ARM of a command.
  task automatic capture_step(input int slot, input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              input int offset, output logic [31:0] rdata);
    longint base;

    write_reg(AddrCapLen, 32'(cfg_len[slot]));
    write_reg(AddrCtrl, CmdArm);
    write_reg(AddrCapLen, 32'(RearmLength));
    exp_wait_len = 0;

    lock_pclk(0, base);
    fork
      snap.send_from(block_words[slot], cfg_len[slot], base + offset - cfg_len[slot]);
      begin
        wait_pclk(StepEdges);
        step_access(write, addr, wdata, rdata);
      end
    join
  endtask

  // capture state in STATUS bits 2:0: armed 0, busy 1, waiting 2
  function automatic int capture_stage(input logic [31:0] status);
    case (status[2:0])
      3'b001:  return 0;
      3'b010:  return 1;
      3'b100:  return 2;
      default: return -1;
    endcase
  endfunction

  task automatic capture_read_step(input int slot, input logic [11:0] addr, input int offset,
                                   output logic [31:0] value);
    capture_step(slot, 1'b0, addr, 32'h0, offset, value);
    exp_wait_len = cfg_len[slot];
    write_reg(AddrIntStatus, 32'h7);
  endtask

  // Find the last offset at which a STATUS read still shows CAP_WAITING.
  task automatic capture_calibrate(input int slot, output int last_waiting);
    logic [31:0] status;
    int          low;
    int          high;
    int          middle;

    low = cfg_len[slot];
    high = low + 64;
    capture_read_step(slot, AddrStatus, low, status);
    if (!status[2]) fail($sformatf("bench: STATUS %08h, capture not complete at offset %0d", status, low));
    capture_read_step(slot, AddrStatus, high, status);
    if (status[2:0] != 3'b001) fail($sformatf("bench: STATUS %08h, capture not armed at offset %0d", status, high));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      capture_read_step(slot, AddrStatus, middle, status);
      if (status[2]) low = middle;
      else high = middle;
    end
    last_waiting = low;
  endtask

  // Run the command with its access at offset, and say whether it acted
  // after the completion. Before it, ARM finds the capture engaged and
  // NEW_BLOCK finds nothing waiting, and the block completes and waits.
  // After it, the swap comes first, the run reads the new block and ARM arms
  // the other bank.
  task automatic capture_command_step(input int slot, input logic [31:0] command, input int offset, output int after);
    logic [31:0] rdata;
    logic [31:0] error;
    logic [31:0] status;
    logic [31:0] block;
    logic [31:0] flags;
    logic [31:0] bank;
    logic [31:0] state;
    logic [16:0] expected;
    logic [15:0] word;
    logic        found;
    longint      at_cycle;
    int          length;
    bit          run;
    bit          early;
    bit          after_run;
    bit          after_arm;

    length = cfg_len[slot];
    run = (command & (CmdSweep | CmdSearch)) != 0;
    capture_step(slot, 1'b1, AddrCtrl, command, offset, rdata);
    read_reg(AddrError, error);
    read_reg(AddrStatus, status);
    read_reg(AddrBlock, block);
    read_reg(AddrIntStatus, flags);
    bank = exp_read_bank != 0 ? StReadBank : 32'h0;
    state = status & (StCapArmed | StCapBusy | StCapWaiting | StReadBank | StSweepBusy | StSearchBusy | StResPending);

    early = error == (run ? (ErrBusy | ErrNoBlock) : ErrBusy)
             && state == (StCapWaiting | bank)
             && block == ((32'(length) << 16) | 32'(exp_read_len))
             && flags == (IntError | IntCaptureDone);
    after_arm = !run && error == 0
                && state == (StCapArmed | bank)
                && block == 32'(exp_read_len)
                && flags == IntCaptureDone;
    after_run = run && error == 0
                && (state & (StCapArmed | StCapBusy | StCapWaiting | StReadBank)) == (StCapArmed | (bank ^ StReadBank))
                && block == 32'(length)
                && flags[3:2] == 2'b01
                && ((command & CmdSweep) != 0 ? (status[4] || flags[1]) : (status[5] || status[6] || flags[0]));
    if (!early && !after_arm && !after_run)
      fail($sformatf("%s at offset %0d of a %0d-beat capture: ERROR %08h STATUS %08h BLOCK %08h INT_STATUS %08h, neither before nor after the completion",
                     command_name(command), offset, length, error, status, block, flags));
    after = !early;

    // before: the block waits
    if (early) begin
      exp_wait_len = length;
      write_reg(AddrError, 32'hF);
      write_reg(AddrIntStatus, 32'h7);
      return;
    end

    // after: the run ends on the new block
    if (run) begin
      exp_read_bank ^= 1;
      exp_read_len = length;
    end
    if ((command & CmdSweep) != 0) begin
      wait_int(IntSweepDone, 64 * (length + 256) + 20000, "sweep started at the completion", flags);
      check_dtap_entry(slot, rand_range(0, 31));
    end
    if ((command & CmdSearch) != 0) begin
      expected_result(slot, 1, expected);
      sink.take(search_timeout(slot, 1), word, found, at_cycle);
      if (!found || word != expected[15:0])
        fail($sformatf("search started at the completion of the %0d-beat block: word %04h, expected %04h", length,
                       word, expected[15:0]));
      expect_reg(AddrResult, 32'(expected), 32'hFFFF_FFFF, "RESULT of the search started at the completion");
    end

    // complete the capture armed into the other bank
    snap.send(block_words[slot], RearmLength, 0, 0, 0);
    wait_status(StCapArmed | StCapBusy | StCapWaiting, StCapWaiting, 2000, "capture armed by the command", status);
    exp_wait_len = RearmLength;
    check_banks($sformatf("after %s at offset %0d", command_name(command), offset));
    write_reg(AddrIntStatus, 32'h7);
  endtask

  // Commands, STATUS, BLOCK and INT_STATUS around the completion of a
  // capture. An access and a command started from the same pclk edge reach
  // the clk domain in the same cycle, so at one offset they meet one state.
  task automatic capture_edges(input int slot);
    logic [31:0] commands [3];
    logic [31:0] value;
    int          last_waiting;
    int          first;
    int          offset;
    int          length;
    int          after;
    int          states [EdgeWindow];
    int          outcomes [3][EdgeWindow];
    int          counts [3];

    length = cfg_len[slot];
    commands = '{CmdArm | CmdSweep | CmdNewBlock, CmdArm | CmdSearch | CmdNewBlock, CmdArm};
    program_search(slot, 1);
    capture_calibrate(slot, last_waiting);
    first = last_waiting - EdgeWindow / 2 + 1;
    say($sformatf("%0d-beat capture: a STATUS read sees CAP_WAITING up to offset %0d, window %0d to %0d", length,
                  last_waiting, first, first + EdgeWindow - 1));

    // commands
    foreach (commands[c]) begin
      for (int k = 0; k < EdgeWindow; k++) begin
        capture_command_step(slot, commands[c], first + k, after);
        outcomes[c][k] = after;
      end
      check_order(outcomes[c], first, 1, 0, 1, $sformatf("%s at the end of a %0d-beat capture", command_name(commands[c]),
                                                        length));
      say($sformatf("%0d-beat capture: %s before the completion at %0d offsets, after it at %0d", length,
                    command_name(commands[c]), EdgeWindow - outcomes[c].sum(), outcomes[c].sum()));
    end

    // STATUS reads
    counts = '{0, 0, 0};
    for (int k = 0; k < EdgeWindow; k++) begin
      offset = first + k;
      capture_read_step(slot, AddrStatus, offset, value);
      states[k] = capture_stage(value);
      if (states[k] < 0)
        fail($sformatf("STATUS %08h at offset %0d of a %0d-beat capture: bits 2:0 must show one of CAP_ARMED, CAP_BUSY and CAP_WAITING",
                       value, offset, length));
      if (value[3] != 1'(exp_read_bank) || value[5:4] != 2'b00)
        fail($sformatf("STATUS %08h at offset %0d of a %0d-beat capture: READ_BANK %0d expected, no run", value, offset,
                       length, exp_read_bank));
      counts[states[k]]++;
    end
    check_order(states, first, 1, length > 1 ? 1 : 0, 2, $sformatf("STATUS at the end of a %0d-beat capture", length));
    say($sformatf("%0d-beat capture: STATUS shows CAP_ARMED at %0d offsets, CAP_BUSY at %0d, CAP_WAITING at %0d",
                  length, counts[0], counts[1], counts[2]));

    // BLOCK and INT_STATUS reads, each against the STATUS read at its offset
    for (int k = 0; k < EdgeWindow; k++) begin
      offset = first + k;
      capture_read_step(slot, AddrBlock, offset, value);
      if (value != ((states[k] == 2 ? 32'(length) << 16 : 32'h0) | 32'(exp_read_len)))
        fail($sformatf("BLOCK %08h at offset %0d of a %0d-beat capture, where STATUS shows %s", value, offset, length,
                       waiting_name(states[k] == 2)));
      capture_read_step(slot, AddrIntStatus, offset, value);
      if (value != (states[k] == 2 ? IntCaptureDone : 32'h0))
        fail($sformatf("INT_STATUS %08h at offset %0d of a %0d-beat capture, where STATUS shows %s", value, offset,
                       length, waiting_name(states[k] == 2)));
    end

    // each command against the STATUS read at its offset
    foreach (commands[c])
      for (int k = 0; k < EdgeWindow; k++)
        if ((states[k] == 2) != (outcomes[c][k] != 0))
          fail($sformatf("%s at offset %0d of a %0d-beat capture acted %s the completion, but STATUS shows stage %0d",
                         command_name(commands[c]), first + k, length, side_name(outcomes[c][k]),
                         states[k]));
    say($sformatf("%0d-beat capture: BLOCK, INT_STATUS and the commands agree with STATUS at every offset", length));
  endtask

  // run ends

  // Start a run from a locked pclk edge, then start one access offset clk
  // cycles later from another locked edge.
  task automatic run_step(input logic [31:0] run_command, input int offset, input logic write,
                          input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    longint base;
    longint at;
    logic [31:0] unused;

    lock_pclk(0, base);
    step_access(1'b1, AddrCtrl, run_command, unused);
    lock_pclk(base + offset, at);
    step_access(write, addr, wdata, rdata);
  endtask

  // wait for every run to end, taking the words that they present
  task automatic finish_runs(input int slot, input int words, input string what);
    logic [31:0] status;
    logic [16:0] expected;
    logic [15:0] word;
    logic        found;
    longint      at_cycle;

    expected_result(slot, 1, expected);
    for (int k = 0; k < words; k++) begin
      sink.take(search_timeout(slot, 1), word, found, at_cycle);
      if (!found || word != expected[15:0])
        fail($sformatf("%s: word %0d is %04h, expected %04h", what, k, word, expected[15:0]));
    end
    wait_status(StSweepBusy | StSearchBusy | StResPending, 0, 64 * (cfg_len[slot] + 256) + 20000, what, status);
    expect_reg(AddrError, 0, 32'hFFFF_FFFF, what);
    wait_clk(8);
    if (sink.pending() != 0 || vif.res_valid) fail($sformatf("%s: a word more than expected", what));
    write_reg(AddrIntStatus, 32'h7);
  endtask

  // A command at the edge is refused with BUSY and leaves nothing running,
  // or is taken and runs.
  task automatic command_outcome(input logic [31:0] command, input string what, output int taken);
    logic [31:0] error;
    logic [31:0] status;
    bit          running;

    read_reg(AddrError, error);
    read_reg(AddrStatus, status);
    running = (command == CmdSweep) ? status[4] : (status[5] || status[6]);
    if (error == ErrBusy && !status[4] && !status[5]) begin
      taken = 0;
      write_reg(AddrError, ErrBusy);
    end else if (error == 0 && running) begin
      taken = 1;
    end else begin
      fail($sformatf("%s: %s gave ERROR %08h and STATUS %08h, neither refused nor taken", what, command_name(command),
                     error, status));
    end
  endtask

  // Find the last offset at which a STATUS read still shows the run busy.
  task automatic run_calibrate(input int slot, input logic [31:0] run_command, input int bit_index, output int last_busy);
    logic [31:0] status;
    int          low;
    int          high;
    int          middle;

    low = RunStepFirst;
    run_step(run_command, low, 1'b0, AddrStatus, 32'h0, status);
    finish_runs(slot, run_command == CmdSearch, "calibration");
    if (!status[bit_index]) fail($sformatf("bench: STATUS %08h, run over at offset %0d", status, low));
    high = 2 * low;
    forever begin
      run_step(run_command, high, 1'b0, AddrStatus, 32'h0, status);
      finish_runs(slot, run_command == CmdSearch, "calibration");
      if (!status[bit_index]) break;
      low = high;
      high = 2 * high;
      if (high > 1 << 16) fail("bench: the run never ends");
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      run_step(run_command, middle, 1'b0, AddrStatus, 32'h0, status);
      finish_runs(slot, run_command == CmdSearch, "calibration");
      if (status[bit_index]) low = middle;
      else high = middle;
    end
    last_busy = low;
  endtask

  // SWEEP_BUSY falls at the edge at which INT_STATUS.SWEEP_DONE rises.
  task automatic sweep_edges(input int slot);
    logic [31:0] value;
    logic [31:0] command;
    int          last_busy;
    int          first;
    int          offset;
    int          taken;
    int          states [EdgeWindow];

    run_calibrate(slot, CmdSweep, 4, last_busy);
    first = last_busy - EdgeWindow / 2 + 1;
    say($sformatf("sweep: STATUS shows SWEEP_BUSY up to offset %0d, window %0d to %0d", last_busy, first,
                  first + EdgeWindow - 1));

    // STATUS: running 0, ended 1
    for (int k = 0; k < EdgeWindow; k++) begin
      offset = first + k;
      run_step(CmdSweep, offset, 1'b0, AddrStatus, 32'h0, value);
      finish_runs(slot, 0, $sformatf("STATUS at offset %0d of a sweep", offset));
      states[k] = value[4] ? 0 : 1;
    end
    check_order(states, first, 0, 0, 1, "SWEEP_BUSY at the end of a sweep");

    // INT_STATUS against STATUS
    for (int k = 0; k < EdgeWindow; k++) begin
      offset = first + k;
      run_step(CmdSweep, offset, 1'b0, AddrIntStatus, 32'h0, value);
      finish_runs(slot, 0, $sformatf("INT_STATUS at offset %0d of a sweep", offset));
      if (value[3:0] != (states[k] != 0 ? IntSweepDone : 32'h0))
        fail($sformatf("INT_STATUS %08h at offset %0d of a sweep, where STATUS shows SWEEP_BUSY %0b", value, offset,
                       states[k] == 0));
    end

    // SWEEP and SEARCH against STATUS
    for (int k = 0; k < EdgeWindow; k++) begin
      offset = first + k;
      command = offset % 2 == 0 ? CmdSweep : CmdSearch;
      run_step(CmdSweep, offset, 1'b1, AddrCtrl, command, value);
      command_outcome(command, $sformatf("offset %0d of a sweep", offset), taken);
      finish_runs(slot, taken && command == CmdSearch, $sformatf("%s at offset %0d of a sweep", command_name(command),
                                                                   offset));
      if (taken != states[k])
        fail($sformatf("%s at offset %0d of a sweep was %s, but STATUS shows SWEEP_BUSY %0b", command_name(command),
                       offset, taken_name(taken), states[k] == 0));
    end
    say($sformatf("sweep: SWEEP_BUSY at %0d offsets, SWEEP_DONE and commands taken at the other %0d",
                  EdgeWindow - states.sum(), states.sum()));
    check_dtap(slot);
  endtask

  // search state: running 0, word presented 1, ended 2
  function automatic int search_stage(input logic [31:0] status);
    case (status[6:5])
      2'b01:   return 0;
      2'b10:   return 1;
      2'b00:   return 2;
      default: return -1;
    endcase
  endfunction

  // SEARCH_BUSY falls at the edge at which the word is presented and
  // INT_STATUS.RESULT rises.
  task automatic search_edges(input int slot);
    logic [31:0] value;
    logic [31:0] command;
    int          last_busy;
    int          first;
    int          offset;
    int          taken;
    int          presented;
    int          states [EdgeWindow];

    sink.set_mode(ReadyAlways, 0);
    run_calibrate(slot, CmdSearch, 5, last_busy);
    first = last_busy - EdgeWindow / 2 + 1;
    say($sformatf("search: STATUS shows SEARCH_BUSY up to offset %0d, window %0d to %0d", last_busy, first,
                  first + EdgeWindow - 1));

    // STATUS
    presented = 0;
    for (int k = 0; k < EdgeWindow; k++) begin
      offset = first + k;
      run_step(CmdSearch, offset, 1'b0, AddrStatus, 32'h0, value);
      finish_runs(slot, 1, $sformatf("STATUS at offset %0d of a search", offset));
      states[k] = search_stage(value);
      if (states[k] < 0)
        fail($sformatf("STATUS %08h at offset %0d of a search: RES_PENDING with SEARCH_BUSY and no word waiting",
                       value, offset));
      if (states[k] == 1) presented++;
    end
    check_order(states, first, 0, 0, 2, "STATUS at the end of a search");
    if (presented != 1)
      fail($sformatf("RES_PENDING seen at %0d offsets of a search, expected one (res_ready high)", presented));

    // INT_STATUS against STATUS
    for (int k = 0; k < EdgeWindow; k++) begin
      offset = first + k;
      run_step(CmdSearch, offset, 1'b0, AddrIntStatus, 32'h0, value);
      finish_runs(slot, 1, $sformatf("INT_STATUS at offset %0d of a search", offset));
      if (value[3:0] != (states[k] != 0 ? IntResult : 32'h0))
        fail($sformatf("INT_STATUS %08h at offset %0d of a search, where STATUS shows stage %0d", value, offset,
                       states[k]));
    end

    // SEARCH and SWEEP against STATUS
    for (int k = 0; k < EdgeWindow; k++) begin
      offset = first + k;
      command = offset % 2 == 0 ? CmdSearch : CmdSweep;
      run_step(CmdSearch, offset, 1'b1, AddrCtrl, command, value);
      command_outcome(command, $sformatf("offset %0d of a search", offset), taken);
      finish_runs(slot, 1 + (taken && command == CmdSearch), $sformatf("%s at offset %0d of a search",
                                                                        command_name(command), offset));
      if (taken != (states[k] != 0))
        fail($sformatf("%s at offset %0d of a search was %s, but STATUS shows stage %0d", command_name(command),
                       offset, taken_name(taken), states[k]));
    end
    say("search: SEARCH_BUSY, RES_PENDING, INT_STATUS.RESULT and the commands agree at every offset");
  endtask

  // held-back word

  // Present a first word and hold it with res_ready low while a second
  // search ends behind it. Then raise res_ready for the clk edge base +
  // offset and start one access from the fourth pclk edge after base.
  task automatic release_step(input int slot, input int offset, input logic write, input logic [11:0] addr,
                              input logic [31:0] wdata, output logic [31:0] rdata);
    longint base;

    sink.set_mode(ReadyLow, 0);
    write_reg(AddrCtrl, CmdSearch);
    for (longint k = 0; !vif.res_valid; k++) begin
      if (k > search_timeout(slot, 1)) fail("the first search gave no word");
      @(negedge vif.clk);
    end
    write_reg(AddrIntStatus, IntResult);
    write_reg(AddrCtrl, CmdSearch);
    wait_clk(cfg_n[slot] * cfg_t[slot] + RoundBudget + 64);

    lock_pclk(0, base);
    fork
      begin
        do @(negedge vif.clk); while (vif.clk_cycles < base + offset - 2);
        if (vif.clk_cycles != base + offset - 2) fail("bench: too late to raise res_ready");
        #(0.1);
        sink.set_mode(ReadyAlways, 0);
      end
      begin
        wait_pclk(StepEdges);
        step_access(write, addr, wdata, rdata);
      end
    join
  endtask

  // the two words in order, the second one cycle after the first
  task automatic release_finish(input int slot, input int more_words, input string what);
    logic [16:0] expected;
    logic [15:0] word;
    logic        found;
    longint      first_cycle;
    longint      second_cycle;

    expected_result(slot, 1, expected);
    sink.take(100, word, found, first_cycle);
    if (!found || word != expected[15:0]) fail($sformatf("%s: first word %04h", what, word));
    sink.take(100, word, found, second_cycle);
    if (!found || word != expected[15:0]) fail($sformatf("%s: second word %04h", what, word));
    if (second_cycle - first_cycle != 2)
      fail($sformatf("%s: second word accepted %0d cycles after the first, expected 2", what,
                     second_cycle - first_cycle));
    finish_runs(slot, more_words, what);
  endtask

  // held-back search state: held 0, res_valid low 1, word presented 2, ended 3
  function automatic int release_stage(input logic [31:0] status);
    case (status[6:5])
      2'b11:   return 0;
      2'b01:   return 1;
      2'b10:   return 2;
      default: return 3;
    endcase
  endfunction

  // SEARCH_BUSY falls at the edge at which the held-back word is presented
  // and INT_STATUS.RESULT rises, one cycle after the first word is taken.
  task automatic release_edges(input int slot);
    logic [31:0] value;
    logic [31:0] command;
    int          low;
    int          high;
    int          middle;
    int          first_held;
    int          first;
    int          offset;
    int          taken;
    int          counts [4];
    int          states [EdgeWindow];

    // the first offset at which STATUS still shows the word held
    low = 2;
    high = 66;
    release_step(slot, low, 1'b0, AddrStatus, 32'h0, value);
    release_finish(slot, 0, "calibration");
    if (release_stage(value) == 0) fail($sformatf("bench: STATUS %08h, word still held at offset %0d", value, low));
    release_step(slot, high, 1'b0, AddrStatus, 32'h0, value);
    release_finish(slot, 0, "calibration");
    if (release_stage(value) != 0) fail($sformatf("bench: STATUS %08h, word not held at offset %0d", value, high));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      release_step(slot, middle, 1'b0, AddrStatus, 32'h0, value);
      release_finish(slot, 0, "calibration");
      if (release_stage(value) == 0) high = middle;
      else low = middle;
    end
    first_held = high;
    first = first_held - EdgeWindow + 4;
    say($sformatf("held-back word: STATUS shows it held from offset %0d, window %0d to %0d", first_held, first,
                  first + EdgeWindow - 1));

    // STATUS
    counts = '{0, 0, 0, 0};
    for (int k = 0; k < EdgeWindow; k++) begin
      offset = first + k;
      release_step(slot, offset, 1'b0, AddrStatus, 32'h0, value);
      release_finish(slot, 0, $sformatf("STATUS at offset %0d of a release", offset));
      states[k] = release_stage(value);
      counts[states[k]]++;
    end
    check_order(states, first, 1, 0, 3, "STATUS at the release of a held-back word");
    if (counts[1] != 1 || counts[2] != 1)
      fail($sformatf("release of a held-back word: res_valid low at %0d offsets and the word presented at %0d, expected one each",
                     counts[1], counts[2]));

    // INT_STATUS against STATUS
    for (int k = 0; k < EdgeWindow; k++) begin
      offset = first + k;
      release_step(slot, offset, 1'b0, AddrIntStatus, 32'h0, value);
      release_finish(slot, 0, $sformatf("INT_STATUS at offset %0d of a release", offset));
      if (value[3:0] != (states[k] >= 2 ? IntResult : 32'h0))
        fail($sformatf("INT_STATUS %08h at offset %0d of a release, where STATUS shows stage %0d", value, offset,
                       states[k]));
    end

    // SEARCH and SWEEP against STATUS
    for (int k = 0; k < EdgeWindow; k++) begin
      offset = first + k;
      command = offset % 2 == 0 ? CmdSearch : CmdSweep;
      release_step(slot, offset, 1'b1, AddrCtrl, command, value);
      command_outcome(command, $sformatf("offset %0d of a release", offset), taken);
      release_finish(slot, taken && command == CmdSearch, $sformatf("%s at offset %0d of a release",
                                                                     command_name(command), offset));
      if (taken != (states[k] >= 2))
        fail($sformatf("%s at offset %0d of a release was %s, but STATUS shows stage %0d", command_name(command),
                       offset, taken_name(taken), states[k]));
    end
    say($sformatf("held-back word: held at %0d offsets, res_valid low at %0d, presented at %0d, ended at %0d; INT_STATUS and the commands agree",
                  counts[0], counts[1], counts[2], counts[3]));
  endtask

  // edges

  task automatic run_edges();
    load_case(0, "tap1");
    load_case(1, "tiny");
    check_lanes(0);
    if (cfg_len[0] != 16 || cfg_len[1] != 1) fail("bench: cases tap1 and tiny must hold 16 and 1 beats");

    say("commands and reads at the completion of a capture");
    capture_edges(0);
    capture_edges(1);

    say("commands and reads at the end of a sweep, a search and a held-back word");
    capture(1);
    sweep_start(1'b1);
    sweep_finish(1);
    program_search(1, 1);
    sweep_edges(1);
    search_edges(1);
    release_edges(1);
  endtask
