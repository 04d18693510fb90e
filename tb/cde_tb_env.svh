// Test environment: case store, register operations and runs

class cde_tb_env;

  virtual cde_tb_if vif;
  cde_tb_apb        apb;
  cde_tb_snapshot   snap;
  cde_tb_result     sink;

  // run state
  string       case_dir;
  int          seed;
  real         clk_period_ns;
  int unsigned random_state;
  longint      core_release_pclk;
  int          lanes;
  bit          traffic_stop;
  longint      start_gap_pclk;

  // bank state as the interface document defines it
  int exp_read_bank;
  int exp_read_len;
  int exp_wait_len;

  // case store: two slots, one bit above each word marks a missing line
  logic [67:0] block_words [2][512];
  logic [67:0] dtap_words  [2][32];
  logic [67:0] score_words [2][128];
  logic [35:0] round_words [2][8];
  logic [23:0] result_word [2];
  int          cfg_len     [2];
  int          cfg_n       [2];
  int          cfg_t       [2];
  int          cfg_rounds  [2];
  int          cfg_center  [2];
  int          cfg_step    [2];
  int          cfg_lanes   [2];
  int          cfg_flags   [2];
  string       case_name   [2];

  function new(virtual cde_tb_if vif, int seed, string case_dir, real clk_period_ns);
    this.vif = vif;
    this.seed = seed;
    this.case_dir = case_dir;
    this.clk_period_ns = clk_period_ns;
    random_state = 32'h1234_5677 ^ (seed * 32'h2C9E_5F3B);
    if (random_state == 0) random_state = 1;
    core_release_pclk = 0;
    lanes = 0;
    traffic_stop = 0;
    start_gap_pclk = 0;
    exp_read_bank = 0;
    exp_read_len = 0;
    exp_wait_len = 0;
    apb = new(vif);
    snap = new(vif, seed);
    sink = new(vif, seed);
  endfunction

  // basics

  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  task automatic fail(input string what);
    bench_fail(what);
  endtask

  task automatic say(input string what);
    $display("[%0.1f ns] %s", $realtime, what);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge vif.clk);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge vif.pclk);
  endtask

  task automatic wait_until_cycle(input longint cycle);
    while (vif.clk_cycles < cycle) @(negedge vif.clk);
  endtask

  function automatic logic [31:0] sign_extend23(input logic [22:0] value);
    return {{9{value[22]}}, value};
  endfunction

  // APB access

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error, output logic aborted);
    int waits;

    apb.transfer(1'b1, write, addr, wdata, rdata, error, aborted, waits);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    logic aborted;

    access(1'b0, addr, '0, data, error, aborted);
    if (aborted) fail($sformatf("read of 0x%03h aborted by presetn", addr));
    if (error) fail($sformatf("read of 0x%03h ended with pslverr", addr));
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;

    access(1'b1, addr, data, rdata, error, aborted);
    if (aborted) fail($sformatf("write of 0x%03h aborted by presetn", addr));
    if (error) fail($sformatf("write of %08h to 0x%03h ended with pslverr", data, addr));
  endtask

  // Write with the setup phase in the pclk cycle right after the last access
  // completed. Call it at once after that access returns.
  task automatic write_reg_next(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    int          waits;

    apb.transfer(1'b0, 1'b1, addr, data, rdata, error, aborted, waits);
    if (aborted) fail($sformatf("write of 0x%03h aborted by presetn", addr));
    if (error) fail($sformatf("write of %08h to 0x%03h ended with pslverr", data, addr));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;

    read_reg(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%03h expected %08h got %08h (mask %08h)",
                     what, addr, expected & mask, data & mask, mask));
  endtask

  task automatic expect_refused_read(input logic [11:0] addr);
    logic [31:0] data;
    logic        error;
    logic        aborted;

    access(1'b0, addr, '0, data, error, aborted);
    if (!error) fail($sformatf("read of 0x%03h expected pslverr, got OKAY", addr));
    if (data != '0) fail($sformatf("refused read of 0x%03h expected zero data, got %08h", addr, data));
  endtask

  task automatic expect_refused_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] data;
    logic        error;
    logic        aborted;

    access(1'b1, addr, wdata, data, error, aborted);
    if (!error) fail($sformatf("write to 0x%03h expected pslverr, got OKAY", addr));
  endtask

  // poll until every bit of mask is high in INT_STATUS
  task automatic wait_int(input logic [31:0] mask, input longint timeout_cycles, input string what,
                          output logic [31:0] status);
    longint start;

    start = vif.clk_cycles;
    forever begin
      read_reg(AddrIntStatus, status);
      if ((status & mask) == mask) break;
      if (vif.clk_cycles - start > timeout_cycles)
        fail($sformatf("%s: INT_STATUS %08h never showed %08h within %0d clk cycles", what, status, mask, timeout_cycles));
      for (int k = 0; k < 24 && !vif.irq; k++) @(posedge vif.pclk);
    end
  endtask

  // poll STATUS until (STATUS & mask) == value
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input longint timeout_cycles,
                             input string what, output logic [31:0] status);
    longint start;

    start = vif.clk_cycles;
    forever begin
      read_reg(AddrStatus, status);
      if ((status & mask) == value) break;
      if (vif.clk_cycles - start > timeout_cycles)
        fail($sformatf("%s: STATUS %08h never matched %08h under mask %08h", what, status, value, mask));
      wait_pclk(8);
    end
  endtask

  // irq must follow INT_STATUS and INT_ENABLE within three pclk cycles
  task automatic check_irq(input string what);
    logic [31:0] status;
    logic [31:0] enable;

    read_reg(AddrIntStatus, status);
    read_reg(AddrIntEnable, enable);
    wait_pclk(4);
    if (vif.irq !== |(status[3:0] & enable[3:0]))
      fail($sformatf("%s: irq %0b with INT_STATUS %08h and INT_ENABLE %08h", what, vif.irq, status, enable));
  endtask

  task automatic check_banks(input string what);
    logic [31:0] status;
    logic [31:0] block;

    read_reg(AddrStatus, status);
    read_reg(AddrBlock, block);
    if (status[3] != 1'(exp_read_bank) || status[2] != (exp_wait_len != 0))
      fail($sformatf("%s: STATUS %08h, expected READ_BANK %0d and CAP_WAITING %0b", what, status,
                     exp_read_bank, exp_wait_len != 0));
    if (block != ((32'(exp_wait_len) << 16) | 32'(exp_read_len)))
      fail($sformatf("%s: BLOCK expected %08h got %08h", what,
                     (32'(exp_wait_len) << 16) | 32'(exp_read_len), block));
  endtask

  // resets

  task automatic bank_state_reset();
    exp_read_bank = 0;
    exp_read_len = 0;
    exp_wait_len = 0;
  endtask

  // Move at least 60 ps away from every clock edge. A reset edge that meets
  // a clock edge in the same time step would race the flip-flops.
  task automatic step_off_edges();
    real since_clk;
    real since_pclk;

    forever begin
      since_clk = $realtime - vif.clk_edge_ns;
      since_pclk = $realtime - vif.pclk_edge_ns;
      if (since_clk > 0.06 && since_clk < clk_period_ns / 2.0 - 0.06 && since_pclk > 0.06 && since_pclk < 2.44)
        break;
      #0.05;
    end
  endtask

  task automatic set_resets(input logic core, input logic apb, input logic core_level, input logic apb_level);
    step_off_edges();
    if (core) vif.rst_n = core_level;
    if (apb) vif.presetn = apb_level;
    if (core && !core_level) bank_state_reset();
    if (core && core_level) core_release_pclk = vif.pclk_cycles;
  endtask

  // A pulse lasts its width plus at most a few tenths of a nanosecond.
  task automatic core_reset_pulse(input real width_ns);
    set_resets(1'b1, 1'b0, 1'b0, 1'b0);
    #(width_ns);
    set_resets(1'b1, 1'b0, 1'b1, 1'b0);
  endtask

  task automatic apb_reset_pulse(input real width_ns);
    set_resets(1'b0, 1'b1, 1'b0, 1'b0);
    #(width_ns);
    set_resets(1'b0, 1'b1, 1'b0, 1'b1);
  endtask

  task automatic both_reset_pulse(input real width_ns);
    set_resets(1'b1, 1'b1, 1'b0, 1'b0);
    #(width_ns);
    set_resets(1'b1, 1'b1, 1'b1, 1'b1);
  endtask

  // poll BRIDGE until the core domain has left reset
  task automatic wait_core_ready(input string what);
    logic [31:0] bridge;
    int          polls;

    polls = 0;
    forever begin
      read_reg(AddrBridge, bridge);
      if (!bridge[1]) break;
      polls++;
      if (polls > 64) fail($sformatf("%s: CORE_IN_RESET never fell", what));
    end
  endtask

  // cases

  task automatic load_case(input int slot, input string name);
    logic [67:0] block  [512];
    logic [67:0] dtap   [32];
    logic [67:0] scores [128];
    logic [35:0] rounds [8];
    logic [35:0] settings [8];
    logic [23:0] result [1];
    string       path;

    for (int k = 0; k < 512; k++) block[k] = {4'h1, 64'h0};
    for (int k = 0; k < 32; k++) dtap[k] = {4'h1, 64'h0};
    for (int k = 0; k < 128; k++) scores[k] = {4'h1, 64'h0};
    for (int k = 0; k < 8; k++) rounds[k] = {4'h1, 32'h0};
    for (int k = 0; k < 8; k++) settings[k] = {4'h1, 32'h0};
    result[0] = 24'hF00000;

    // read the model's files
    path = {case_dir, "/", name, "/"};
    $readmemh({path, "config.hex"}, settings);
    for (int k = 0; k < 8; k++)
      if (settings[k][35:32] != 0) fail($sformatf("case %s: config.hex missing or short", name));
    $readmemh({path, "block.hex"}, block);
    $readmemh({path, "dtap.hex"}, dtap);
    $readmemh({path, "scores.hex"}, scores);
    $readmemh({path, "rounds.hex"}, rounds);
    $readmemh({path, "result.hex"}, result);

    cfg_len[slot]    = int'(settings[0][31:0]);
    cfg_n[slot]      = int'(settings[1][31:0]);
    cfg_t[slot]      = int'(settings[2][31:0]);
    cfg_rounds[slot] = int'(settings[3][31:0]);
    cfg_center[slot] = int'(settings[4][15:0]);
    cfg_step[slot]   = int'(settings[5][15:0]);
    cfg_lanes[slot]  = int'(settings[6][31:0]);
    cfg_flags[slot]  = int'(settings[7][31:0]);
    case_name[slot]  = name;

    // check that every file is complete
    if (cfg_len[slot] < 1 || cfg_len[slot] > 512) fail($sformatf("case %s: length %0d", name, cfg_len[slot]));
    if (cfg_rounds[slot] < 1 || cfg_rounds[slot] > 8) fail($sformatf("case %s: %0d rounds", name, cfg_rounds[slot]));
    if (cfg_lanes[slot] < 6 || cfg_lanes[slot] > 10) fail($sformatf("case %s: %0d lanes", name, cfg_lanes[slot]));
    for (int w = 0; w < cfg_len[slot]; w++)
      if (block[w][67:64] != 0) fail($sformatf("case %s: block.hex missing or short", name));
    for (int k = 0; k < 32; k++)
      if (dtap[k][67:46] != 0) fail($sformatf("case %s: dtap.hex missing, short or over 46 bits", name));
    for (int r = 0; r < cfg_rounds[slot]; r++)
      for (int i = 0; i < cfg_lanes[slot]; i++)
        if (scores[16 * r + i][67:64] != 0) fail($sformatf("case %s: scores.hex missing or short", name));
    for (int r = 0; r < cfg_rounds[slot]; r++)
      if (rounds[r][35:32] != 0) fail($sformatf("case %s: rounds.hex missing or short", name));
    if (result[0][23:17] != 0) fail($sformatf("case %s: result.hex missing or over 17 bits", name));

    block_words[slot] = block;
    dtap_words[slot] = dtap;
    score_words[slot] = scores;
    round_words[slot] = rounds;
    result_word[slot] = result[0];
    check_case(slot);
    say($sformatf("case %s: %0d beats, N %0d, T %0d, %0d rounds, center %04h, step %04h, result %05h",
                  name, cfg_len[slot], cfg_n[slot], cfg_t[slot], cfg_rounds[slot], cfg_center[slot],
                  cfg_step[slot], result_word[slot]));
  endtask

  // search result against the true dispersion of the block
  // The result must lie within one final step, STEP >> (ROUNDS - 1), of h0,
  // counted modulo 2^16.
  task automatic check_truth(input int slot);
    logic [19:0] truth [1];
    logic [15:0] h0;
    logic [15:0] distance;
    int          final_step;

    truth[0] = '1;
    $readmemh({case_dir, "/", case_name[slot], "/truth.hex"}, truth);
    if (truth[0][19:16] != 0) fail($sformatf("case %s: truth.hex missing or over 16 bits", case_name[slot]));
    h0 = truth[0][15:0];
    distance = result_word[slot][15:0] - h0;
    if (distance[15]) distance = -distance;
    final_step = cfg_step[slot] >> (cfg_rounds[slot] - 1);
    if (int'(distance) > final_step)
      fail($sformatf("case %s: result %04h is %0d from the true dispersion %04h, over the final step %0d",
                     case_name[slot], result_word[slot][15:0], distance, h0, final_step));
    say($sformatf("case %s: result %04h lies %0d from the true dispersion %04h, final step %0d",
                  case_name[slot], result_word[slot][15:0], distance, h0, final_step));
  endtask

  // winner of one round of a case: lowest score, ties to the lower lane
  task automatic round_winner(input int slot, input int round, output logic [15:0] h, output logic all_zero);
    int best;

    best = 0;
    all_zero = 1;
    for (int i = 0; i < cfg_lanes[slot]; i++) begin
      if (score_words[slot][16 * round + i][23:0] < score_words[slot][16 * round + best][23:0]) best = i;
      if (!score_words[slot][16 * round + i][47]) all_zero = 0;
    end
    h = score_words[slot][16 * round + best][39:24];
  endtask

  // expected word and NO_SIGNAL of a search that stops after some rounds
  task automatic expected_result(input int slot, input int rounds, output logic [16:0] word);
    logic [15:0] h;
    logic        all_zero;
    logic        no_signal;

    no_signal = 0;
    for (int r = 0; r < rounds; r++) begin
      round_winner(slot, r, h, all_zero);
      no_signal |= all_zero;
    end
    word = {no_signal, h};
  endtask

  // The model's files must agree with the rules of the interface document,
  // or a bench failure would point at the wrong side.
  task automatic check_case(input int slot);
    logic [16:0] word;
    logic [15:0] h;
    logic        all_zero;

    expected_result(slot, cfg_rounds[slot], word);
    if (word != result_word[slot][16:0])
      fail($sformatf("case %s: result.hex %05h disagrees with the lowest score of the last round (%05h)",
                     case_name[slot], result_word[slot], word));
    if (cfg_n[slot] + cfg_t[slot] - 1 > 4 * cfg_len[slot])
      fail($sformatf("case %s: N + T - 1 over the block's samples", case_name[slot]));
    for (int r = 1; r < cfg_rounds[slot]; r++) begin
      round_winner(slot, r - 1, h, all_zero);
      if (round_words[slot][r][31:16] != h)
        fail($sformatf("case %s: round %0d center %04h is not the winner %04h of round %0d",
                       case_name[slot], r, round_words[slot][r][31:16], h, r - 1));
    end
  endtask

  // capture

  task automatic capture_arm(input int slot);
    logic [31:0] status;

    write_reg(AddrCapLen, 32'(cfg_len[slot]));
    write_reg(AddrCtrl, CmdArm);
    exp_wait_len = 0;
    read_reg(AddrStatus, status);
    if (!status[0] || status[2])
      fail($sformatf("ARM: STATUS %08h, expected CAP_ARMED and no CAP_WAITING", status));
  endtask

  task automatic capture_send(input int slot, input int junk_beats, input int gap_percent, input int tail_beats);
    snap.send(block_words[slot], cfg_len[slot], junk_beats, gap_percent, tail_beats);
  endtask

  task automatic capture_finish(input int slot);
    logic [31:0] status;

    wait_status(StCapArmed | StCapBusy | StCapWaiting, StCapWaiting, 2000, "capture", status);
    expect_reg(AddrIntStatus, IntCaptureDone, IntCaptureDone, "CAPTURE_DONE after a capture");
    write_reg(AddrIntStatus, IntCaptureDone);
    expect_reg(AddrIntStatus, 0, IntCaptureDone, "CAPTURE_DONE after its clear");
    exp_wait_len = cfg_len[slot];
    check_banks("after a capture");
  endtask

  task automatic capture(input int slot);
    say($sformatf("capture %s", case_name[slot]));
    capture_arm(slot);
    capture_send(slot, rand_range(0, 24), rand_range(0, 40), rand_range(0, 8));
    capture_finish(slot);
  endtask

  // delay taps

  task automatic take_new_block();
    if (exp_wait_len == 0) fail("bench: NEW_BLOCK without a waiting capture");
    exp_read_bank ^= 1;
    exp_read_len = exp_wait_len;
    exp_wait_len = 0;
  endtask

  task automatic sweep_start(input logic new_block);
    logic [31:0] status;
    logic [31:0] flags;

    write_reg(AddrCtrl, CmdSweep | (new_block ? CmdNewBlock : 32'h0));
    expect_reg(AddrError, 0, 32'hFFFF_FFFF, "ERROR after SWEEP");
    if (new_block) take_new_block();
    read_reg(AddrStatus, status);
    read_reg(AddrIntStatus, flags);
    if (!status[4] && !flags[1]) fail($sformatf("SWEEP: STATUS %08h shows no sweep", status));
  endtask

  task automatic sweep_finish(input int slot);
    logic [31:0] status;

    wait_int(IntSweepDone, 64 * (cfg_len[slot] + 256) + 20000, "sweep", status);
    write_reg(AddrIntStatus, IntSweepDone);
    expect_reg(AddrStatus, 0, StSweepBusy, "SWEEP_BUSY after SWEEP_DONE");
    check_dtap(slot);
  endtask

  function automatic logic [31:0] dtap_half(input int slot, input int entry, input int half);
    if (half != 0) return sign_extend23(dtap_words[slot][entry][45:23]);
    return sign_extend23(dtap_words[slot][entry][22:0]);
  endfunction

  task automatic check_dtap_entry(input int slot, input int entry);
    logic [31:0] data;
    logic [45:0] expected;

    expected = dtap_words[slot][entry][45:0];
    read_reg(AddrDtap + 12'(8 * entry), data);
    if (data != sign_extend23(expected[22:0]))
      fail($sformatf("DTAP entry %0d I (%s): expected %08h got %08h", entry, case_name[slot],
                     sign_extend23(expected[22:0]), data));
    read_reg(AddrDtap + 12'(8 * entry + 4), data);
    if (data != sign_extend23(expected[45:23]))
      fail($sformatf("DTAP entry %0d Q (%s): expected %08h got %08h", entry, case_name[slot],
                     sign_extend23(expected[45:23]), data));
  endtask

  task automatic check_dtap(input int slot);
    for (int k = 0; k < 32; k++) check_dtap_entry(slot, k);
    say($sformatf("delay-tap table of %s matches", case_name[slot]));
  endtask

  // search

  task automatic program_search(input int slot, input int rounds);
    write_reg(AddrShape, 32'(cfg_n[slot]) | (32'(cfg_t[slot]) << 16) | (32'(rounds) << 24));
    write_reg(AddrCenter, 32'(cfg_center[slot]));
    write_reg(AddrStep, 32'(cfg_step[slot]));
  endtask

  // Start a search. The returned cycle is the count of clk edges at the pclk
  // edge that first samples apb_psel high for the CTRL write, the start of
  // the round overhead in the plan. With back_to_back set, the CTRL write
  // follows the STEP write with no idle pclk cycle between them.
  task automatic search_start(input int slot, input logic new_block, input int rounds, output longint start_cycle,
                              input logic back_to_back = 1'b0);
    logic [31:0] status;
    logic [31:0] flags;
    longint      step_done_pclk;

    program_search(slot, rounds);
    step_done_pclk = apb.done_pclk;
    if (back_to_back)
      write_reg_next(AddrCtrl, CmdSearch | (new_block ? CmdNewBlock : 32'h0));
    else
      write_reg(AddrCtrl, CmdSearch | (new_block ? CmdNewBlock : 32'h0));
    start_cycle = vif.setup_cycle;
    start_gap_pclk = vif.setup_pclk - step_done_pclk;
    expect_reg(AddrError, 0, 32'hFFFF_FFFF, "ERROR after SEARCH");
    if (new_block) take_new_block();
    read_reg(AddrStatus, status);
    read_reg(AddrIntStatus, flags);
    if (!status[5] && !flags[0] && sink.pending() == 0 && !vif.res_valid)
      fail($sformatf("SEARCH: STATUS %08h shows no search", status));
  endtask

  function automatic longint search_timeout(input int slot, input int rounds);
    return 2 * longint'(rounds) * (longint'(cfg_n[slot]) * cfg_t[slot] + RoundBudget) + 20000;
  endfunction

  // wait for the word on the result port; returns the cycles from start
  // A search with NO_SIGNAL presents no word, so its end is taken from
  // INT_STATUS.RESULT and the port must stay quiet.
  task automatic search_wait(input int slot, input int rounds, input longint start_cycle, output longint cycles);
    logic [15:0] word;
    logic [16:0] expected;
    logic [31:0] flags;
    logic        found;
    longint      at_cycle;
    int          rises;

    expected_result(slot, rounds, expected);
    if (expected[16]) begin
      rises = sink.rise_count;
      wait_int(IntResult, search_timeout(slot, rounds), $sformatf("search of %s without signal", case_name[slot]),
               flags);
      cycles = vif.clk_cycles - start_cycle;
      wait_clk(8);
      if (sink.rise_count != rises || sink.pending() != 0 || vif.res_valid)
        fail($sformatf("search of %s without signal: a word was presented on the result port", case_name[slot]));
      say($sformatf("search of %s, %0d rounds: NO_SIGNAL, no word presented, INT_STATUS.RESULT after %0d clk cycles",
                    case_name[slot], rounds, cycles));
      return;
    end
    sink.take(search_timeout(slot, rounds), word, found, at_cycle);
    if (!found) fail($sformatf("search of %s: no result within %0d clk cycles", case_name[slot],
                               search_timeout(slot, rounds)));
    if (word != expected[15:0])
      fail($sformatf("search of %s, %0d rounds: res_data expected %04h got %04h", case_name[slot], rounds,
                     expected[15:0], word));
    cycles = sink.valid_rise_cycle - start_cycle;
    say($sformatf("search of %s, %0d rounds: result %04h after %0d clk cycles (N x T = %0d per round)",
                  case_name[slot], rounds, word, cycles, cfg_n[slot] * cfg_t[slot]));
  endtask

  task automatic check_scores(input int slot, input int rounds);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;
    int          entry;

    for (int r = 0; r < rounds; r++) begin
      for (int i = 0; i < cfg_lanes[slot]; i++) begin
        entry = 16 * r + i;
        expected = score_words[slot][entry][63:0];
        read_reg(AddrScores + 12'(8 * entry), low);
        read_reg(AddrScores + 12'(8 * entry + 4), high);
        if ({high, low} != expected)
          fail($sformatf("SCORES entry %0d (round %0d lane %0d, %s): expected %016h got %016h",
                         entry, r, i, case_name[slot], expected, {high, low}));
      end
    end
    say($sformatf("score table of %s matches for %0d rounds", case_name[slot], rounds));
  endtask

  task automatic search_check(input int slot, input int rounds);
    logic [16:0] expected;
    logic [31:0] status;

    expected_result(slot, rounds, expected);
    expect_reg(AddrResult, 32'(expected), 32'hFFFF_FFFF, "RESULT after a search");
    expect_reg(AddrIntStatus, IntResult, IntResult, "INT_STATUS.RESULT after a search");
    write_reg(AddrIntStatus, IntResult);
    read_reg(AddrStatus, status);
    if (status[5] || status[6])
      fail($sformatf("STATUS %08h: SEARCH_BUSY or RES_PENDING after the word was accepted", status));
    if (status[7] != expected[16])
      fail($sformatf("STATUS %08h: NO_SIGNAL expected %0b", status, expected[16]));
    if (status[10:8] != 3'(rounds - 1))
      fail($sformatf("STATUS %08h: ROUND expected %0d", status, rounds - 1));
    check_scores(slot, rounds);
  endtask

  task automatic search(input int slot, input logic new_block, input int rounds, output longint cycles);
    longint start_cycle;

    search_start(slot, new_block, rounds, start_cycle);
    search_wait(slot, rounds, start_cycle, cycles);
    search_check(slot, rounds);
  endtask

  // capture, sweep and search of one case
  task automatic estimate(input int slot, output longint cycles);
    capture(slot);
    sweep_start(1'b1);
    sweep_finish(slot);
    search(slot, 1'b0, cfg_rounds[slot], cycles);
  endtask

  task automatic clear_flags();
    write_reg(AddrError, 32'hF);
    write_reg(AddrIntStatus, 32'h7);
  endtask


  `include "cde_tb_runs.svh"
  `include "cde_tb_edges.svh"

  // main

  task automatic run();
    apb.start();
    snap.start();
    sink.start();

    // power-up reset of both domains
    vif.rst_n = 0;
    vif.presetn = 0;
    #(50.0);
    set_resets(1'b0, 1'b1, 1'b0, 1'b1);
    #(3.7);
    set_resets(1'b1, 1'b0, 1'b1, 1'b0);
    wait_core_ready("power-up");
    write_reg(AddrBridge, BridgeCoreReset);

    case (test_name)
      "workload":   run_workload();
      "reset_core": run_reset_core();
      "reset_apb":  run_reset_apb();
      "reset_min":  run_reset_min();
      "recheck":    run_recheck();
      "errors":     run_errors();
      "extremes":   run_extremes();
      "zero":       run_zero();
      "tables":     run_tables();
      "hold":       run_hold();
      "dispersed":  run_dispersed();
      "edges":      run_edges();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing may be left over
    wait_clk(16);
    if (sink.pending() != 0) fail("an unexpected word arrived on the result port");
    if (vif.res_valid) fail("res_valid high at the end of the run");
    expect_reg(AddrError, 0, 32'hFFFF_FFFF, "ERROR at the end of the run");
  endtask

endclass
