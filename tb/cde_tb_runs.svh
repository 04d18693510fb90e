// Testbench runs, included in the environment class

  task automatic check_lanes(input int slot);
    logic [31:0] id;

    read_reg(AddrId, id);
    if (id[31:8] != 24'hCDE001) fail($sformatf("ID expected CDE001xx got %08h", id));
    lanes = int'(id[7:0]);
    if (lanes != cfg_lanes[slot])
      fail($sformatf("ID gives %0d lanes but case %s was made for %0d", lanes, case_name[slot], cfg_lanes[slot]));
  endtask

  // every register at its reset value
  task automatic check_reset_values(input string what, input logic check_bridge, input logic core_reset_flag);
    logic [31:0] id;

    read_reg(AddrId, id);
    if (id[31:8] != 24'hCDE001) fail($sformatf("%s: ID %08h", what, id));
    expect_reg(AddrCtrl, 0, 32'hFFFF_FFFF, {what, ": CTRL"});
    expect_reg(AddrStatus, 0, 32'hFFFF_FFFF, {what, ": STATUS"});
    expect_reg(AddrIntStatus, 0, 32'hFFFF_FFFF, {what, ": INT_STATUS"});
    expect_reg(AddrIntEnable, 0, 32'hFFFF_FFFF, {what, ": INT_ENABLE"});
    expect_reg(AddrError, 0, 32'hFFFF_FFFF, {what, ": ERROR"});
    expect_reg(AddrCapLen, 512, 32'hFFFF_FFFF, {what, ": CAP_LEN"});
    expect_reg(AddrShape, 32'h0800_0000, 32'hFFFF_FFFF, {what, ": SHAPE"});
    expect_reg(AddrCenter, 0, 32'hFFFF_FFFF, {what, ": CENTER"});
    expect_reg(AddrStep, 0, 32'hFFFF_FFFF, {what, ": STEP"});
    expect_reg(AddrResult, 0, 32'hFFFF_FFFF, {what, ": RESULT"});
    expect_reg(AddrBlock, 0, 32'hFFFF_FFFF, {what, ": BLOCK"});
    if (check_bridge)
      expect_reg(AddrBridge, core_reset_flag ? BridgeCoreReset : 32'h0, 32'hFFFF_FFFF, {what, ": BRIDGE"});
    if (vif.irq) fail($sformatf("%s: irq high", what));
  endtask

  // move every register of the clk domain away from its reset value
  task automatic disturb_registers(input int slot);
    longint cycles;

    capture(slot);
    search(slot, 1'b1, 1, cycles);
    write_reg(AddrIntEnable, 32'hF);
    write_reg(AddrCtrl, CmdSweep | CmdNewBlock);
    expect_reg(AddrError, ErrNoBlock, 32'hFFFF_FFFF, "NEW_BLOCK with nothing waiting");
    write_reg(AddrCapLen, 32'h123);
    write_reg(AddrShape, 32'h0521_0456);
    write_reg(AddrCenter, 32'hBEEF);
    write_reg(AddrStep, 32'h0F0F);
    write_reg(AddrCtrl, CmdArm);
    write_reg(AddrIntStatus, 32'h0);
    check_irq("registers before reset");
  endtask

  // workload

  task automatic run_workload();
    longint  start_cycle;
    longint  cycles_full;
    longint  cycles_one;
    longint  cycles_short;
    longint  gap_idle;
    longint  gap_next;
    longint  overhead_idle;
    longint  overhead_next;
    longint  overhead_rest;
    longint  overhead_worst;
    longint  work;
    logic [31:0] status;
    int      last_round;
    int      rounds;
    logic [16:0] word;

    load_case(0, "workload");
    check_lanes(0);
    rounds = cfg_rounds[0];
    work = longint'(cfg_n[0]) * cfg_t[0];
    write_reg(AddrIntEnable, IntResult | IntSweepDone | IntCaptureDone);

    capture(0);
    sweep_start(1'b1);
    sweep_finish(0);

    // full search with a second capture armed and completed while it runs
    say("search with a second capture");
    search_start(0, 1'b0, rounds, start_cycle);
    wait_until_cycle(start_cycle + 4000);
    $display("FIGURE busy_start_ns %0d", longint'($realtime));
    capture_arm(0);
    last_round = 0;
    fork
      capture_send(0, rand_range(0, 24), rand_range(10, 50), 4);
      begin
        for (int k = 0; k < 6; k++) begin
          wait_clk(1500);
          read_reg(AddrStatus, status);
          if (!status[5]) fail($sformatf("STATUS %08h: SEARCH_BUSY low in the middle of a search", status));
          if (int'(status[10:8]) < last_round) fail($sformatf("STATUS %08h: ROUND went back", status));
          last_round = int'(status[10:8]);
        end
      end
    join
    capture_finish(0);
    wait_until_cycle(start_cycle + 4000 + longint'(10000.0 / clk_period_ns));
    if (sink.pending() != 0 || vif.res_valid) fail("bench: the busy window outlasted the search");
    $display("FIGURE busy_end_ns %0d", longint'($realtime));
    search_wait(0, rounds, start_cycle, cycles_full);
    search_check(0, rounds);
    check_truth(0);
    check_banks("after the workload search");

    // one round on the second capture, CTRL after an idle pclk cycle
    say("one-round search on the second capture, CTRL after an idle bus");
    search(0, 1'b1, 1, cycles_one);
    gap_idle = start_gap_pclk;
    check_banks("after the one-round search");

    // short round on the same block, CTRL back to back after STEP
    load_case(1, "short_round");
    check_lanes(1);
    say("short one-round search, CTRL back to back after the STEP write");
    search_start(1, 1'b0, 1, start_cycle, 1'b1);
    gap_next = start_gap_pclk;
    search_wait(1, 1, start_cycle, cycles_short);
    search_check(1, 1);
    check_banks("after the short round");

    // Every figure counts from the pclk edge that first samples apb_psel high
    // for the CTRL write to the clk edge at which res_valid rises, so it
    // includes the request's crossing, the start checks and the result
    // register. A CTRL write right after another access also waits for that
    // access's acknowledge to fall through the bridge's synchronizer, which
    // makes it the worst case of a one-round search. The later rounds of the
    // full search are taken as their mean.
    if (gap_idle < 2)
      fail($sformatf("bench: CTRL setup edge %0d pclk edges after the STEP write completed, no idle cycle", gap_idle));
    if (gap_next != 1)
      fail($sformatf("bench: CTRL setup edge %0d pclk edges after the STEP write completed, not back to back", gap_next));
    overhead_idle = cycles_one - work;
    overhead_next = cycles_short - longint'(cfg_n[1]) * cfg_t[1];
    overhead_rest = (cycles_full - cycles_one + rounds - 2) / (rounds - 1) - work;
    say($sformatf("round overhead after an idle bus (CTRL setup %0d pclk edges after the STEP write completed): %0d",
                  gap_idle, overhead_idle));
    say($sformatf("round overhead back to back (CTRL setup %0d pclk edge after the STEP write completed): %0d",
                  gap_next, overhead_next));
    say($sformatf("round overhead of the later rounds of the full search: %0d on average", overhead_rest));
    overhead_worst = overhead_idle;
    if (overhead_next > overhead_worst) overhead_worst = overhead_next;
    if (overhead_rest > overhead_worst) overhead_worst = overhead_rest;
    $display("FIGURE round_overhead_cycles %0d", overhead_worst);

    // idle with both clocks running and nothing armed
    write_reg(AddrIntEnable, 0);
    expect_reg(AddrStatus, 0, StCapArmed | StCapBusy | StSweepBusy | StSearchBusy | StResPending,
               "STATUS before the idle window");
    wait_pclk(4);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    #(2500.0);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    expected_result(1, 1, word);
    expect_reg(AddrResult, 32'(word), 32'hFFFF_FFFF, "RESULT after the idle window");
  endtask

  // dispersed

  task automatic run_dispersed();
    longint cycles;

    load_case(0, "dispersed");
    check_lanes(0);
    write_reg(AddrIntEnable, IntResult | IntSweepDone);
    sink.set_mode(ReadyRandom, 40);
    estimate(0, cycles);
    say($sformatf("dispersed: result %04h matches the model", result_word[0][15:0]));
    check_truth(0);
  endtask

  // extremes

  task automatic run_extremes();
    longint cycles;
    string  name;

    for (int k = 0; k < 4; k++) begin
      name = extreme_case(k);
      load_case(0, name);
      check_lanes(0);
      estimate(0, cycles);
      say($sformatf("%s: round overhead %0d cycles over %0d rounds", name,
                    cycles - longint'(cfg_rounds[0]) * cfg_n[0] * cfg_t[0], cfg_rounds[0]));
    end

    // The fourth block must be swept from bank A. No other run reads the
    // upper half of a full block there.
    if (exp_read_bank != 0 || cfg_len[0] != 512) fail("bench: the saturated block is not a full block in bank A");
    check_banks("after the saturated block");
  endtask

  // zero

  task automatic run_zero();
    longint      cycles;
    longint      start_cycle;
    longint      at_cycle;
    logic [31:0] status;
    logic [16:0] zero_word;
    logic [16:0] signal_word;
    logic [15:0] word;
    logic        found;
    int          rises;

    load_case(0, "zero");
    load_case(1, "tap1");
    check_lanes(0);
    if (!cfg_flags[0][0]) fail("case zero is not flagged all zero");
    for (int w = 0; w < cfg_len[0]; w++)
      if (block_words[0][w][63:0] != 0) fail("case zero has a sample that is not zero");
    expected_result(0, cfg_rounds[0], zero_word);
    expected_result(1, cfg_rounds[1], signal_word);
    if (!zero_word[16] || signal_word[16]) fail("bench: NO_SIGNAL of the zero and tap1 cases");

    // junk before snap_start must not reach the bank
    capture_arm(0);
    capture_send(0, 40, 30, 8);
    capture_finish(0);
    sweep_start(1'b1);
    sweep_finish(0);

    // N = 0 and T = 0 are refused
    write_reg(AddrShape, (32'(cfg_t[0]) << 16) | (32'(cfg_rounds[0]) << 24));
    write_reg(AddrCtrl, CmdSearch);
    expect_reg(AddrError, ErrBadShape, 32'hFFFF_FFFF, "SEARCH with N = 0");
    write_reg(AddrError, ErrBadShape);
    write_reg(AddrShape, 32'(cfg_n[0]) | (32'(cfg_rounds[0]) << 24));
    write_reg(AddrCtrl, CmdSearch);
    expect_reg(AddrError, ErrBadShape, 32'hFFFF_FFFF, "SEARCH with T = 0");
    write_reg(AddrError, ErrBadShape);
    expect_reg(AddrStatus, 0, StSearchBusy, "STATUS after refused searches");

    // every lane scores all ones, lane 0 wins and no word is presented
    write_reg(AddrIntEnable, IntResult);
    search_start(0, 1'b0, cfg_rounds[0], start_cycle);
    search_wait(0, cfg_rounds[0], start_cycle, cycles);
    check_irq("RESULT of a search without signal");
    search_check(0, cfg_rounds[0]);
    for (int r = 0; r < cfg_rounds[0]; r++)
      for (int i = 0; i < lanes; i++)
        if (score_words[0][16 * r + i][23:0] != 24'hFF_FFFF || !score_words[0][16 * r + i][47])
          fail($sformatf("case zero: entry %0d is not an all-ones zero-power score", 16 * r + i));
    if (zero_word[15:0] != score_words[0][16 * (cfg_rounds[0] - 1)][39:24])
      fail("case zero: result is not lane 0 of the last round");
    expect_reg(AddrResult, 32'(zero_word), 32'hFFFF_FFFF, "RESULT with NO_SIGNAL after the zero block");
    expect_reg(AddrStatus, StNoSignal, StNoSignal, "STATUS.NO_SIGNAL after the zero block");

    // a block with signal clears NO_SIGNAL, and its word waits on the port
    say("search without signal behind a waiting word");
    sink.set_mode(ReadyLow, 0);
    capture(1);
    search_start(1, 1'b1, cfg_rounds[1], start_cycle);
    for (longint k = 0; !vif.res_valid; k++) begin
      if (k > search_timeout(1, cfg_rounds[1])) fail("tap1 search gave no word");
      @(negedge vif.clk);
    end
    if (vif.res_data != signal_word[15:0])
      fail($sformatf("tap1 word expected %04h got %04h", signal_word[15:0], vif.res_data));
    expect_reg(AddrStatus, StResPending, StResPending | StSearchBusy | StNoSignal, "STATUS with the tap1 word waiting");
    expect_reg(AddrResult, 32'(signal_word), 32'hFFFF_FFFF, "RESULT with the tap1 word waiting");
    write_reg(AddrIntStatus, IntResult);

    // the search without signal waits for the word and presents nothing
    capture(0);
    search_start(0, 1'b1, cfg_rounds[0], start_cycle);
    rises = sink.rise_count;
    wait_clk(cfg_rounds[0] * (cfg_n[0] * cfg_t[0] + RoundBudget) + 2000);
    expect_reg(AddrStatus, StSearchBusy | StResPending, StSearchBusy | StResPending | StNoSignal,
               "STATUS while the search without signal waits behind the word");
    expect_reg(AddrResult, 32'(signal_word), 32'hFFFF_FFFF, "RESULT while the search without signal waits");
    expect_reg(AddrIntStatus, 0, IntResult, "INT_STATUS.RESULT while the search without signal waits");
    if (!vif.res_valid || vif.res_data != signal_word[15:0]) fail("tap1 word not held on the port");
    sink.set_mode(ReadyAlways, 0);
    sink.take(100, word, found, at_cycle);
    if (!found || word != signal_word[15:0]) fail($sformatf("tap1 word released as %04h", word));
    wait_clk(16);
    if (sink.rise_count != rises || sink.pending() != 0 || vif.res_valid)
      fail("the search without signal presented a word after the tap1 word was accepted");
    search_check(0, cfg_rounds[0]);

    // a block with signal again
    capture(1);
    search(1, 1'b1, cfg_rounds[1], cycles);
    read_reg(AddrStatus, status);
    if (status[7]) fail($sformatf("STATUS %08h: NO_SIGNAL after the tap1 search", status));
  endtask

  // recheck

  task automatic run_recheck();
    logic [31:0] shape;
    longint      start_cycle;
    longint      cycles;
    longint      round_cycles;
    longint      target;
    logic [31:0] status;

    load_case(0, "random_a");
    load_case(1, "random_b");
    check_lanes(0);
    write_reg(AddrIntEnable, IntResult | IntSweepDone);

    // first estimate, with the next block captured during its sweep
    capture(0);
    sweep_start(1'b1);
    capture_arm(1);
    capture_send(1, rand_range(0, 16), 30, 2);
    capture_finish(1);
    expect_reg(AddrStatus, StSweepBusy, StSweepBusy, "sweep still running when the capture completed");
    sweep_finish(0);
    search(0, 1'b0, cfg_rounds[0], cycles);
    round_cycles = cycles / cfg_rounds[0] - longint'(cfg_n[0]) * cfg_t[0] + longint'(cfg_n[1]) * cfg_t[1];

    // Second estimate. The first block is captured again into the same bank,
    // timed so that its last beat lands in the divisions at the end of each
    // round. Each ARM discards the block captured in the round before.
    sweep_start(1'b1);
    sweep_finish(1);
    search_start(1, 1'b0, cfg_rounds[1], start_cycle);
    for (int r = 0; r < cfg_rounds[1] - 1; r++) begin
      capture_arm(0);
      target = start_cycle + r * round_cycles + longint'(cfg_n[1]) * cfg_t[1] + 13 * lanes;
      if (vif.clk_cycles > target - cfg_len[0] - 1) fail("bench: too late to time the capture");
      wait_until_cycle(target - cfg_len[0] - 1);
      capture_send(0, 0, 0, 0);
      say($sformatf("capture completed in round %0d, cycle %0d after the search start", r,
                    vif.clk_cycles - start_cycle));
      capture_finish(0);
      read_reg(AddrStatus, status);
      if (!status[5]) fail("bench: the search ended before the capture");
    end
    search_wait(1, cfg_rounds[1], start_cycle, cycles);
    search_check(1, cfg_rounds[1]);

    // third estimate: the first block again, in the same bank and tables
    sweep_start(1'b1);
    sweep_finish(0);
    search(0, 1'b0, cfg_rounds[0], cycles);
    check_banks("after the third estimate");

    // ARM over a waiting block discards it, and NEW_BLOCK finds nothing
    // waiting while the new capture fills
    say("ARM over a waiting block, then NEW_BLOCK during the fill");
    capture(0);
    capture_arm(1);
    check_banks("after ARM over the waiting block");
    fork
      capture_send(1, 0, 90, 0);
      begin
        wait_status(StCapBusy, StCapBusy, 2000, "fill start", status);
        command_error(CmdSearch | CmdNewBlock, ErrNoBlock, "SEARCH with NEW_BLOCK during the fill");
        command_error(CmdSweep | CmdNewBlock, ErrNoBlock, "SWEEP with NEW_BLOCK during the fill");
        check_banks("after NEW_BLOCK during the fill");
        if (!snap.busy) fail("bench: the capture ended before the NEW_BLOCK starts");
      end
    join
    capture_finish(1);

    // the read bank kept its block, and the new one arrived whole
    sweep_start(1'b0);
    sweep_finish(0);
    search(1, 1'b1, cfg_rounds[1], cycles);

    // a short block over the longer one, at N + T - 1 = L and L + 1
    say("short block over a longer one");
    load_case(0, "seam");
    if (cfg_n[0] + cfg_t[0] - 1 != 4 * cfg_len[0]) fail("bench: case seam is not at N + T - 1 = L");
    capture(0);
    shape = 32'(cfg_n[0] + 1) | (32'(cfg_t[0]) << 16) | (32'(cfg_rounds[0]) << 24);
    write_reg(AddrShape, shape);
    command_error(CmdSearch | CmdNewBlock, ErrBadShape, "SEARCH at N + T - 1 = L + 1 on the waiting block");
    sweep_start(1'b1);
    sweep_finish(0);
    write_reg(AddrShape, shape);
    command_error(CmdSearch, ErrBadShape, "SEARCH at N + T - 1 = L + 1 on the read bank");
    search(0, 1'b0, cfg_rounds[0], cycles);
    check_banks("after the short block");
  endtask

  // tables

  task automatic run_tables();
    longint      start_cycle;
    longint      cycles;
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] flags;
    int          entry;
    int          half;
    int          olds;
    int          news;
    int          reads;
    int          round;
    bit          seen_new [256];

    load_case(0, "random_a");
    load_case(1, "random_b");
    check_lanes(0);
    if (cfg_lanes[1] != cfg_lanes[0]) fail("random_a and random_b differ in lanes");

    estimate(0, cycles);
    capture(1);

    // Back-to-back reads drift against the 26-cycle spacing of the score
    // writes, so some of them meet a write cycle. Each entry is written once,
    // so a word that went back to its old value was lost or misplaced.
    foreach (seen_new[k]) seen_new[k] = 0;

    // delay-tap reads while the sweep writes
    olds = 0;
    news = 0;
    reads = 0;
    write_reg(AddrCtrl, CmdSweep | CmdNewBlock);
    take_new_block();
    forever begin
      entry = rand_range(0, 31);
      half = rand_range(0, 1);
      old_word = half ? sign_extend23(dtap_words[0][entry][45:23]) : sign_extend23(dtap_words[0][entry][22:0]);
      new_word = half ? sign_extend23(dtap_words[1][entry][45:23]) : sign_extend23(dtap_words[1][entry][22:0]);
      read_reg(AddrDtap + 12'(8 * entry + 4 * half), data);
      if (data != old_word && data != new_word)
        fail($sformatf("DTAP %0d.%0d during the sweep: %08h is neither old %08h nor new %08h",
                       entry, half, data, old_word, new_word));
      if (data == new_word) begin
        news++;
        seen_new[2 * entry + half] = 1;
      end else begin
        olds++;
        if (seen_new[2 * entry + half])
          fail($sformatf("DTAP %0d.%0d during the sweep went back to its old value %08h", entry, half, data));
      end
      reads++;
      if (reads % 4 == 0) begin
        read_reg(AddrIntStatus, flags);
        if (flags[1]) break;
      end
      if (reads > 100000) fail("sweep never ended");
    end
    say($sformatf("%0d delay-tap reads during the sweep: %0d old, %0d new", reads, olds, news));
    write_reg(AddrIntStatus, IntSweepDone);
    check_dtap(1);

    // score reads while the search writes
    foreach (seen_new[k]) seen_new[k] = 0;
    olds = 0;
    news = 0;
    reads = 0;
    search_start(1, 1'b0, cfg_rounds[1], start_cycle);
    while (sink.pending() == 0 && !vif.res_valid) begin
      round = rand_range(0, cfg_rounds[1] - 1);
      entry = 16 * round + rand_range(0, lanes - 1);
      half = rand_range(0, 1);
      old_word = half ? score_words[0][entry][63:32] : score_words[0][entry][31:0];
      new_word = half ? score_words[1][entry][63:32] : score_words[1][entry][31:0];
      read_reg(AddrScores + 12'(8 * entry + 4 * half), data);
      if (round < cfg_rounds[0] && data != old_word && data != new_word)
        fail($sformatf("SCORES %0d.%0d during the search: %08h is neither old %08h nor new %08h",
                       entry, half, data, old_word, new_word));
      if (data == new_word) begin
        news++;
        seen_new[2 * (entry % 128) + half] = 1;
      end else begin
        olds++;
        if (seen_new[2 * (entry % 128) + half] && round < cfg_rounds[0])
          fail($sformatf("SCORES %0d.%0d during the search went back to its old value %08h", entry, half, data));
      end
      reads++;
      if (vif.clk_cycles - start_cycle > search_timeout(1, cfg_rounds[1])) fail("search never ended");
    end
    say($sformatf("%0d score reads during the search: %0d old, %0d new", reads, olds, news));
    search_wait(1, cfg_rounds[1], start_cycle, cycles);
    search_check(1, cfg_rounds[1]);
  endtask

  // hold

  task automatic run_hold();
    longint      start_cycle;
    longint      cycles;
    longint      first_cycle;
    longint      second_cycle;
    logic [16:0] first;
    logic [16:0] second;
    logic [15:0] word;
    logic [31:0] status;
    logic        found;
    int          rounds;
    int          short_rounds;

    load_case(0, "random_a");
    check_lanes(0);
    rounds = cfg_rounds[0];
    expected_result(0, rounds, first);

    // a shorter search whose word differs from the full one
    short_rounds = 1;
    for (int r = rounds - 1; r >= 1; r--) begin
      expected_result(0, r, second);
      if (second[15:0] != first[15:0]) short_rounds = r;
    end
    expected_result(0, short_rounds, second);
    if (second[15:0] == first[15:0]) say("note: the two words are equal, so their order is not seen");

    // first word waits on the port
    sink.set_mode(ReadyLow, 0);
    capture(0);
    search_start(0, 1'b1, rounds, start_cycle);
    for (longint k = 0; !vif.res_valid; k++) begin
      if (k > search_timeout(0, rounds)) fail("first search gave no word");
      @(negedge vif.clk);
    end
    if (vif.res_data != first[15:0]) fail($sformatf("first word expected %04h got %04h", first[15:0], vif.res_data));
    expect_reg(AddrStatus, StResPending, StResPending | StSearchBusy, "STATUS with the first word waiting");
    expect_reg(AddrResult, 32'(first), 32'hFFFF_FFFF, "RESULT with the first word waiting");
    expect_reg(AddrIntStatus, IntResult, IntResult, "INT_STATUS.RESULT with the first word waiting");
    write_reg(AddrIntStatus, IntResult);

    // second search ends while the first word still waits
    search_start(0, 1'b0, short_rounds, start_cycle);
    for (int k = 0; k < 8; k++) begin
      wait_clk(int'((longint'(short_rounds) * (cfg_n[0] * cfg_t[0] + RoundBudget) + 2000) / 8));
      read_reg(AddrStatus, status);
      if ((status & (StSearchBusy | StResPending)) != (StSearchBusy | StResPending))
        fail($sformatf("STATUS %08h: SEARCH_BUSY and RES_PENDING must stay while the word is held", status));
    end
    if (!vif.res_valid || vif.res_data != first[15:0]) fail("first word not held on the port");
    expect_reg(AddrResult, 32'(first), 32'hFFFF_FFFF, "RESULT while the second word is held back");
    expect_reg(AddrIntStatus, 0, IntResult, "INT_STATUS.RESULT while the second word is held back");
    write_reg(AddrCtrl, CmdSearch);
    expect_reg(AddrError, ErrBusy, 32'hFFFF_FFFF, "SEARCH while a word is held back");
    write_reg(AddrError, ErrBusy);

    // release: both words in order, the second one cycle after the first
    sink.set_mode(ReadyAlways, 0);
    sink.take(100, word, found, first_cycle);
    if (!found || word != first[15:0]) fail($sformatf("first word released as %04h", word));
    sink.take(100, word, found, second_cycle);
    if (!found || word != second[15:0])
      fail($sformatf("second word expected %04h got %04h", second[15:0], word));
    if (second_cycle - first_cycle != 2)
      fail($sformatf("second word accepted %0d cycles after the first, expected 2 (one cycle low)",
                     second_cycle - first_cycle));
    search_check(0, short_rounds);
    check_scores(0, rounds);

    // a third search under random back-pressure
    sink.set_mode(ReadyRandom, 20);
    search(0, 1'b0, rounds, cycles);
  endtask

  // errors

  task automatic command_error(input logic [31:0] command, input logic [31:0] error, input string what);
    write_reg(AddrCtrl, command);
    expect_reg(AddrError, error, 32'hFFFF_FFFF, what);
    expect_reg(AddrIntStatus, IntError, IntError, {what, ": INT_STATUS.ERROR"});
    write_reg(AddrError, error);
    expect_reg(AddrError, 0, 32'hFFFF_FFFF, {what, ": ERROR after its clear"});
  endtask

  task automatic run_errors();
    logic [31:0] id;
    logic [31:0] status;
    logic [31:0] shape;
    longint      start_cycle;
    longint      cycles;
    logic [11:0] misaligned [7];
    logic [11:0] unmapped [11];
    logic [11:0] windows [8];
    logic [31:0] bad_shapes [6];

    load_case(0, "random_a");
    load_case(1, "tap1");
    check_lanes(0);

    // unlisted bits read as zero
    say("register fields");
    write_reg(AddrCapLen, 32'hFFFF_FFFF);
    expect_reg(AddrCapLen, 32'h3FF, 32'hFFFF_FFFF, "CAP_LEN written with all ones");
    write_reg(AddrShape, 32'hFFFF_FFFF);
    expect_reg(AddrShape, 32'h0F7F_0FFF, 32'hFFFF_FFFF, "SHAPE written with all ones");
    write_reg(AddrCenter, 32'hFFFF_FFFF);
    expect_reg(AddrCenter, 32'hFFFF, 32'hFFFF_FFFF, "CENTER written with all ones");
    write_reg(AddrStep, 32'hFFFF_FFFF);
    expect_reg(AddrStep, 32'hFFFF, 32'hFFFF_FFFF, "STEP written with all ones");
    write_reg(AddrIntEnable, 32'hFFFF_FFFF);
    expect_reg(AddrIntEnable, 32'hF, 32'hFFFF_FFFF, "INT_ENABLE written with all ones");
    expect_reg(AddrCtrl, 0, 32'hFFFF_FFFF, "CTRL reads as zero");
    check_irq("all enabled, nothing pending");

    // read-only registers ignore writes
    read_reg(AddrId, id);
    write_reg(AddrId, 32'hFFFF_FFFF);
    expect_reg(AddrId, id, 32'hFFFF_FFFF, "ID after a write");
    write_reg(AddrStatus, 32'hFFFF_FFFF);
    expect_reg(AddrStatus, 0, 32'hFFFF_FFFF, "STATUS after a write");
    write_reg(AddrResult, 32'hFFFF_FFFF);
    expect_reg(AddrResult, 0, 32'hFFFF_FFFF, "RESULT after a write");
    write_reg(AddrBlock, 32'hFFFF_FFFF);
    expect_reg(AddrBlock, 0, 32'hFFFF_FFFF, "BLOCK after a write");
    write_reg(AddrBridge, 32'hFFFF_FFFE);
    expect_reg(AddrBridge, 0, 32'hFFFF_FFFF, "BRIDGE after a write");

    // misaligned, unmapped and table window accesses are refused
    say("refused addresses");
    misaligned = '{12'h001, 12'h002, 12'h003, 12'h00A, 12'h021, 12'h402, 12'h805};
    unmapped = '{12'h030, 12'h034, 12'h080, 12'h0F8, 12'h100, 12'h200, 12'h3FC, 12'h500, 12'h7FC, 12'hC00, 12'hFFC};
    windows = '{12'h400, 12'h404, 12'h4F8, 12'h4FC, 12'h800, 12'h804, 12'hBF8, 12'hBFC};
    foreach (misaligned[k]) expect_refused_read(misaligned[k]);
    foreach (unmapped[k]) expect_refused_read(unmapped[k]);
    expect_refused_write(AddrCtrl + 12'h1, CmdArm);
    expect_refused_write(AddrCapLen + 12'h1, 32'h5);
    expect_refused_write(AddrCenter + 12'h2, 32'h1234);
    expect_refused_write(AddrIntEnable + 12'h3, 32'h0);
    expect_refused_write(AddrStep + 12'h2, 32'h0);
    foreach (unmapped[k]) expect_refused_write(unmapped[k], 32'h0000_0001);
    foreach (windows[k]) expect_refused_write(windows[k], 32'h0000_0001);
    expect_reg(AddrCapLen, 32'h3FF, 32'hFFFF_FFFF, "CAP_LEN after refused writes");
    expect_reg(AddrShape, 32'h0F7F_0FFF, 32'hFFFF_FFFF, "SHAPE after refused writes");
    expect_reg(AddrCenter, 32'hFFFF, 32'hFFFF_FFFF, "CENTER after refused writes");
    expect_reg(AddrStep, 32'hFFFF, 32'hFFFF_FFFF, "STEP after refused writes");
    expect_reg(AddrIntEnable, 32'hF, 32'hFFFF_FFFF, "INT_ENABLE after refused writes");
    expect_reg(AddrStatus, 0, 32'hFFFF_FFFF, "STATUS after refused writes");
    expect_reg(AddrError, 0, 32'hFFFF_FFFF, "ERROR after refused accesses");

    // NO_BLOCK, and its order before BAD_SHAPE
    say("error bits");
    write_reg(AddrIntEnable, IntError);
    write_reg(AddrCtrl, CmdSweep);
    expect_reg(AddrError, ErrNoBlock, 32'hFFFF_FFFF, "SWEEP with no block");
    expect_reg(AddrIntStatus, IntError, 32'hF, "INT_STATUS with an error");
    check_irq("error enabled");
    write_reg(AddrIntStatus, IntError);
    expect_reg(AddrIntStatus, IntError, 32'hF, "INT_STATUS.ERROR ignores its own write");
    write_reg(AddrError, 32'h7);
    expect_reg(AddrError, ErrNoBlock, 32'hFFFF_FFFF, "ERROR after clearing other bits");
    write_reg(AddrError, ErrNoBlock);
    expect_reg(AddrError, 0, 32'hFFFF_FFFF, "ERROR after its clear");
    expect_reg(AddrIntStatus, 0, 32'hF, "INT_STATUS after the error clear");
    check_irq("error cleared");
    command_error(CmdSearch | CmdNewBlock, ErrNoBlock, "SEARCH with NEW_BLOCK, nothing waiting, bad shape");
    command_error(CmdSearch, ErrNoBlock, "SEARCH with no block");
    command_error(CmdSweep | CmdNewBlock, ErrNoBlock, "SWEEP with NEW_BLOCK and nothing waiting");
    command_error(CmdSweep | CmdSearch, ErrBusy, "SWEEP and SEARCH together");
    command_error(CmdSweep | CmdSearch | CmdNewBlock, ErrBusy, "SWEEP, SEARCH and NEW_BLOCK together");

    // BAD_LENGTH, and error bits that add up
    write_reg(AddrCapLen, 0);
    write_reg(AddrCtrl, CmdArm);
    write_reg(AddrCtrl, CmdSweep);
    expect_reg(AddrError, ErrBadLength | ErrNoBlock, 32'hFFFF_FFFF, "ARM with CAP_LEN 0, then SWEEP");
    write_reg(AddrError, 32'hF);
    expect_reg(AddrStatus, 0, 32'hFFFF_FFFF, "STATUS after ARM with CAP_LEN 0");
    write_reg(AddrCapLen, 513);
    command_error(CmdArm, ErrBadLength, "ARM with CAP_LEN 513");
    write_reg(AddrCapLen, 1023);
    command_error(CmdArm, ErrBadLength, "ARM with CAP_LEN 1023");
    expect_reg(AddrStatus, 0, 32'hFFFF_FFFF, "STATUS after refused ARMs");

    // BUSY for ARM while armed and while capturing
    capture_arm(0);
    command_error(CmdArm, ErrBusy, "ARM while armed");
    expect_reg(AddrStatus, StCapArmed, 32'hFFFF_FFFF, "STATUS still armed");
    fork
      capture_send(0, 0, 75, 0);
      begin
        wait_status(StCapBusy, StCapBusy, 2000, "capture start", status);
        command_error(CmdArm, ErrBusy, "ARM while a capture is busy");
        if (!snap.busy) fail("bench: the capture ended before the ARM");
      end
    join
    capture_finish(0);

    // BAD_SHAPE judged against the waiting block, with no bank swap
    command_error(CmdSearch, ErrNoBlock, "SEARCH without NEW_BLOCK and an empty read bank");
    bad_shapes = '{
      (32'd29 << 16) | (32'd4 << 24),
      32'd100 | (32'd4 << 24),
      32'd100 | (32'd65 << 16) | (32'd4 << 24),
      32'd100 | (32'd29 << 16),
      32'd100 | (32'd29 << 16) | (32'd9 << 24),
      32'(4 * cfg_len[0] + 2 - 29) | (32'd29 << 16) | (32'd4 << 24)
    };
    foreach (bad_shapes[k]) begin
      write_reg(AddrShape, bad_shapes[k]);
      command_error(CmdSearch | CmdNewBlock, ErrBadShape, $sformatf("SEARCH with SHAPE %08h", bad_shapes[k]));
      check_banks("after a refused SEARCH");
      expect_reg(AddrStatus, 0, StSearchBusy, "no search after a refused SEARCH");
    end

    // a sweep takes any shape; commands while it runs
    write_reg(AddrShape, 32'h0);
    sweep_start(1'b1);
    command_error(CmdSweep, ErrBusy, "SWEEP during a sweep");
    command_error(CmdSearch, ErrBusy, "SEARCH during a sweep");
    command_error(CmdSearch | CmdNewBlock, ErrBusy, "SEARCH with NEW_BLOCK during a sweep");
    expect_refused_write(AddrDtap, 32'h0);
    capture_arm(1);
    capture_send(1, 4, 10, 2);
    capture_finish(1);
    expect_reg(AddrStatus, StSweepBusy, StSweepBusy, "sweep still running after the ARM and capture");
    sweep_finish(0);
    expect_refused_write(AddrDtap + 12'h18, 32'h0001_2345);
    check_dtap_entry(0, 3);

    // the waiting tap1 block is too short for this shape
    program_search(0, cfg_rounds[0]);
    command_error(CmdSearch | CmdNewBlock, ErrBadShape, "SEARCH with NEW_BLOCK against the short waiting block");
    check_banks("after the refused swap");

    // commands during a search; new settings wait for the next start
    search_start(0, 1'b0, cfg_rounds[0], start_cycle);
    command_error(CmdSearch, ErrBusy, "SEARCH during a search");
    command_error(CmdSweep, ErrBusy, "SWEEP during a search");
    command_error(CmdSweep | CmdNewBlock, ErrBusy, "SWEEP with NEW_BLOCK during a search");
    write_reg(AddrCtrl, CmdArm);
    expect_reg(AddrError, 0, 32'hFFFF_FFFF, "ARM during a search");
    exp_wait_len = 0;
    check_banks("after ARM discarded the waiting block");
    expect_reg(AddrStatus, StCapArmed, StCapArmed | StCapWaiting, "armed after discarding");
    write_reg(AddrCenter, 32'h7777);
    write_reg(AddrStep, 32'h0001);
    write_reg(AddrShape, 32'h0101_0001);
    expect_refused_write(AddrScores, 32'h0);
    expect_refused_write(AddrScores + 12'h4, 32'h0);
    expect_reg(AddrStatus, StSearchBusy, StSearchBusy, "search still running after the commands");
    search_wait(0, cfg_rounds[0], start_cycle, cycles);
    search_check(0, cfg_rounds[0]);
    read_reg(AddrShape, shape);
    if (shape != 32'h0101_0001) fail($sformatf("SHAPE written during the search reads %08h", shape));

    // NEW_BLOCK alone, and ARM given with SWEEP or SEARCH
    say("ARM with other commands");
    write_reg(AddrCtrl, CmdNewBlock);
    expect_reg(AddrError, 0, 32'hFFFF_FFFF, "NEW_BLOCK alone while armed");
    check_banks("after NEW_BLOCK alone while armed");
    write_reg(AddrCtrl, CmdArm | CmdSweep);
    expect_reg(AddrError, ErrBusy, 32'hFFFF_FFFF, "ARM while armed, with SWEEP");
    write_reg(AddrError, ErrBusy);
    expect_reg(AddrStatus, StSweepBusy | StCapArmed, StSweepBusy | StCapArmed, "SWEEP served beside the refused ARM");
    sweep_finish(0);
    capture_send(1, 2, 10, 0);
    capture_finish(1);
    write_reg(AddrCtrl, CmdNewBlock);
    expect_reg(AddrError, 0, 32'hFFFF_FFFF, "NEW_BLOCK alone with a capture waiting");
    check_banks("after NEW_BLOCK alone with a capture waiting");
    write_reg(AddrCapLen, 0);
    write_reg(AddrCtrl, CmdArm | CmdSweep | CmdSearch | CmdNewBlock);
    expect_reg(AddrError, ErrBadLength | ErrBusy, 32'hFFFF_FFFF, "ARM with CAP_LEN 0 beside SWEEP and SEARCH");
    write_reg(AddrError, ErrBadLength | ErrBusy);
    check_banks("after the refused ARM, SWEEP and SEARCH");
    expect_reg(AddrStatus, 0, StCapArmed | StSweepBusy | StSearchBusy, "nothing runs after the refused write");
    write_reg(AddrCapLen, 32'(cfg_len[1]));
    write_reg(AddrCtrl, CmdArm | CmdSweep | CmdNewBlock);
    expect_reg(AddrError, 0, 32'hFFFF_FFFF, "ARM with SWEEP and NEW_BLOCK");
    take_new_block();
    check_banks("after the swap and ARM in one write");
    expect_reg(AddrStatus, StCapArmed, StCapArmed, "armed into the other bank after the swap");
    capture_send(1, 2, 10, 0);
    capture_finish(1);
    sweep_finish(1);

    // every interrupt bit, its enable and its clear
    say("interrupts");
    write_reg(AddrIntEnable, 0);
    capture_arm(1);
    capture_send(1, 2, 10, 0);
    wait_status(StCapWaiting, StCapWaiting, 2000, "tap1 capture", status);
    exp_wait_len = cfg_len[1];
    write_reg(AddrCtrl, CmdSweep | CmdNewBlock);
    take_new_block();
    wait_int(IntSweepDone | IntCaptureDone, 64 * (cfg_len[1] + 256) + 20000, "tap1 sweep", status);
    check_dtap(1);
    program_search(1, cfg_rounds[1]);
    write_reg(AddrCtrl, CmdSearch);
    search_wait(1, cfg_rounds[1], vif.setup_cycle, cycles);
    write_reg(AddrCtrl, CmdSweep | CmdSearch);
    expect_reg(AddrIntStatus, 32'hF, 32'hFFFF_FFFF, "INT_STATUS with every event");
    check_irq("nothing enabled");
    for (int b = 0; b < 4; b++) begin
      write_reg(AddrIntEnable, 32'h1 << b);
      check_irq($sformatf("INT_ENABLE bit %0d alone", b));
    end
    write_reg(AddrIntEnable, 32'hF);
    for (int b = 0; b < 3; b++) begin
      write_reg(AddrIntStatus, 32'h1 << b);
      expect_reg(AddrIntStatus, 32'hF & ~((32'h2 << b) - 1), 32'hFFFF_FFFF, $sformatf("INT_STATUS after clearing bit %0d", b));
      check_irq($sformatf("after clearing bit %0d", b));
    end
    write_reg(AddrError, ErrBusy);
    expect_reg(AddrIntStatus, 0, 32'hFFFF_FFFF, "INT_STATUS after every clear");
    check_irq("everything cleared");
    expect_reg(AddrResult, result_word[1], 32'hFFFF_FFFF, "RESULT of the tap1 search");
    check_scores(1, cfg_rounds[1]);
  endtask

  // resets

  task automatic reset_pulse(input int kind, input real width_ns);
    case (kind)
      ResetCore: core_reset_pulse(width_ns);
      ResetApb:  apb_reset_pulse(width_ns);
      default:   both_reset_pulse(width_ns);
    endcase
  endtask

  function automatic string reset_name(input int kind);
    case (kind)
      ResetCore: return "rst_n";
      ResetApb:  return "presetn";
      default:   return "rst_n and presetn";
    endcase
  endfunction

  // take the bank state from the registers
  task automatic read_bank_state();
    logic [31:0] status;
    logic [31:0] block;

    read_reg(AddrStatus, status);
    read_reg(AddrBlock, block);
    exp_read_bank = int'(status[3]);
    exp_read_len = int'(block[9:0]);
    exp_wait_len = int'(block[25:16]);
  endtask

  // Bring the block back to a known state after a reset. After presetn
  // alone the clk domain keeps whatever the traffic left running.
  task automatic recover(input int kind, input string what);
    logic [31:0] status;

    wait_core_ready(what);
    if (kind != ResetApb) check_reset_values(what, kind == ResetCore, 1'b1);
    else expect_reg(AddrBridge, 0, 32'hFFFF_FFFF, {what, ": BRIDGE after presetn"});

    sink.discard = 1;
    sink.set_mode(ReadyAlways, 0);
    while (snap.busy) @(negedge vif.clk);
    wait_status(StSweepBusy | StSearchBusy, 0, 400000, {what, ": runs left by the traffic"}, status);
    if (status[0] || status[1]) begin
      capture_send(0, 0, 0, 0);
      wait_status(StCapArmed | StCapBusy, 0, 2000, {what, ": capture left by the traffic"}, status);
    end
    wait_clk(8);
    sink.flush();
    sink.discard = 0;
    clear_flags();
    write_reg(AddrBridge, BridgeCoreReset);
    read_bank_state();
  endtask

  // a register write and read, a capture and a short search or sweep
  task automatic works_normally(input int iteration);
    logic [15:0] token;
    longint      start_cycle;
    longint      cycles;
    logic [31:0] status;
    logic [16:0] word;
    int          entry;

    token = 16'(rand32());
    write_reg(AddrStep, 32'(token));
    expect_reg(AddrStep, 32'(token), 32'hFFFF_FFFF, "STEP after a reset");
    capture_arm(0);
    capture_send(0, rand_range(0, 4), rand_range(0, 30), 0);
    capture_finish(0);
    if (iteration % 2 == 0) begin
      search_start(0, 1'b1, 1, start_cycle);
      search_wait(0, 1, start_cycle, cycles);
      expected_result(0, 1, word);
      expect_reg(AddrResult, 32'(word), 32'hFFFF_FFFF, "RESULT of a one-round search after a reset");
      check_scores_entry(0, rand_range(0, lanes - 1));
      write_reg(AddrIntStatus, IntResult);
    end else begin
      sweep_start(1'b1);
      wait_int(IntSweepDone, 64 * (cfg_len[0] + 256) + 20000, "sweep after a reset", status);
      write_reg(AddrIntStatus, IntSweepDone);
      entry = rand_range(0, 31);
      check_dtap_entry(0, entry);
    end
  endtask

  task automatic check_scores_entry(input int slot, input int entry);
    logic [31:0] low;
    logic [31:0] high;

    read_reg(AddrScores + 12'(8 * entry), low);
    read_reg(AddrScores + 12'(8 * entry + 4), high);
    if ({high, low} != score_words[slot][entry][63:0])
      fail($sformatf("SCORES entry %0d (%s): expected %016h got %016h", entry, case_name[slot],
                     score_words[slot][entry][63:0], {high, low}));
  endtask

  // lenient access for random traffic: any outcome is accepted
  task automatic loose_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    int          waits;

    if (traffic_stop) return;
    apb.transfer(1'b1, write, addr, wdata, rdata, error, aborted, waits);
  endtask

  task automatic random_traffic();
    while (!traffic_stop) begin
      case (rand_range(0, 8))
        0: loose_access(1'b1, AddrCenter, rand32());
        1: loose_access(1'b1, AddrShape, 32'(cfg_n[0]) | (32'(cfg_t[0]) << 16) | (32'(rand_range(1, 3)) << 24));
        2: begin
          if (!snap.busy) begin
            loose_access(1'b1, AddrCapLen, 32'(cfg_len[0]));
            loose_access(1'b1, AddrCtrl, CmdArm);
            if (!traffic_stop) fork
              snap.send(block_words[0], cfg_len[0], 2, 20, 1);
            join_none
          end
        end
        3: loose_access(1'b1, AddrCtrl, CmdSweep | CmdNewBlock);
        4: loose_access(1'b1, AddrCtrl, CmdSearch | (rand_range(0, 1) ? CmdNewBlock : 32'h0));
        5: loose_access(1'b0, 12'(4 * rand_range(0, 11)), 32'h0);
        6: wait_clk(rand_range(0, 200));
        7: loose_access(1'b1, AddrIntEnable, rand32());
        default: sink.set_mode(ReadyRandom, rand_range(0, 100));
      endcase
    end
  endtask

  task automatic run_reset_core();
    logic        write_access;
    int          refused;
    logic [31:0] rdata;
    logic [31:0] bridge;
    logic        error;
    logic        aborted;
    int          waits;
    longint      cycles;
    logic [15:0] token;
    logic [31:0] center;
    logic        first_error;
    longint      fall_pclk;
    logic [31:0] low;
    logic [31:0] high;
    logic        is_new;
    logic        is_old;
    bit          reset_done;
    int          entry;
    int          half;
    int          reads;
    int          written;
    int          newest;
    int          target;
    longint      start_cycle;

    load_case(0, "random_a");
    load_case(1, "tap1");
    check_lanes(0);
    check_reset_values("power-up", 1'b1, 1'b0);

    // during a capture, with beats and stray starts through the reset
    say("rst_n during a capture");
    disturb_registers(1);
    fork
      snap.send(block_words[0], cfg_len[0], 0, 30, 0);
      begin
        while (snap.beats_sent < 60) @(negedge vif.clk);
        core_reset_pulse(40.0);
      end
    join
    snap.send_stray(64);
    wait_core_ready("capture reset");
    check_reset_values("after rst_n during a capture", 1'b1, 1'b1);
    write_reg(AddrBridge, BridgeCoreReset);

    // during a sweep
    say("rst_n during a sweep");
    capture(0);
    write_reg(AddrIntEnable, 32'hF);
    sweep_start(1'b1);
    wait_clk(1000);
    core_reset_pulse(40.0);
    wait_core_ready("sweep reset");
    check_reset_values("after rst_n during a sweep", 1'b1, 1'b1);
    write_reg(AddrBridge, BridgeCoreReset);
    wait_clk(32 * (cfg_len[0] + 64));
    expect_reg(AddrIntStatus, 0, 32'hFFFF_FFFF, "no SWEEP_DONE from the sweep that was reset");
    expect_reg(AddrStatus, 0, 32'hFFFF_FFFF, "STATUS long after the sweep was reset");

    // during a search
    say("rst_n during a search");
    capture(0);
    write_reg(AddrIntEnable, 32'hF);
    program_search(0, cfg_rounds[0]);
    write_reg(AddrCtrl, CmdSearch | CmdNewBlock);
    wait_clk(3000);
    core_reset_pulse(40.0);
    wait_core_ready("search reset");
    check_reset_values("after rst_n during a search", 1'b1, 1'b1);
    write_reg(AddrBridge, BridgeCoreReset);
    wait_clk(cfg_rounds[0] * (cfg_n[0] * cfg_t[0] + RoundBudget));
    if (sink.pending() != 0 || vif.res_valid) fail("a word left after its search was reset");
    expect_reg(AddrIntStatus, 0, 32'hFFFF_FFFF, "no RESULT from the search that was reset");

    // with a word waiting on the result port
    say("rst_n with a word waiting");
    sink.set_mode(ReadyLow, 0);
    capture(1);
    search_start(1, 1'b1, cfg_rounds[1], cycles);
    for (longint k = 0; !vif.res_valid; k++) begin
      if (k > search_timeout(1, cfg_rounds[1])) fail("no word to hold");
      @(negedge vif.clk);
    end
    wait_clk(20);
    core_reset_pulse(40.0);
    wait_core_ready("reset with a word waiting");
    check_reset_values("after rst_n with a word waiting", 1'b1, 1'b1);
    write_reg(AddrBridge, BridgeCoreReset);
    sink.set_mode(ReadyAlways, 0);
    wait_clk(200);
    if (sink.pending() != 0) fail("the waiting word was accepted after its reset");

    // during APB reads and writes, in steps across the transfer
    say("rst_n during APB transfers");
    for (int k = 0; k < 12; k++) begin
      token = 16'hC000 | 16'(k);
      write_reg(AddrCenter, 32'(token));
      fork
        apb.transfer(1'b1, k % 2, k % 4 < 2 ? AddrCenter : AddrCtrl, k % 4 < 2 ? 32'h0000_5555 : CmdArm,
                       rdata, error, aborted, waits);
        begin
          wait_pclk(1);
          wait_clk(6 * (k / 2) + rand_range(0, 5));
          core_reset_pulse(40.0);
        end
      join
      if (k % 2 == 0 && !error && rdata != ((k % 4 < 2) ? 32'(token) : 32'h0))
        fail($sformatf("read acknowledged before rst_n returned %08h, expected %08h", rdata,
                       (k % 4 < 2) ? 32'(token) : 32'h0));
      wait_core_ready("reset during a transfer");
      expect_reg(AddrCenter, 0, 32'hFFFF_FFFF, "CENTER after a reset during a transfer");
      expect_reg(AddrStatus, 0, 32'hFFFF_FFFF, "STATUS after a reset during a transfer");
    end

    // An open request meets a reset of the minimum length, which falls at
    // ten offsets across the pclk period in which the request rose.
    for (int kind = 0; kind < 2; kind++) begin
      say($sformatf("%s for 15 ns at ten offsets in the pclk period of an open request",
                    reset_name(kind == 0 ? ResetCore : ResetBoth)));
      refused = 0;
      for (int k = 0; k < 10; k++) begin
        write_access = k % 2;
        token = 16'hA000 | 16'(k);
        write_reg(AddrCenter, 32'(token));
        fork
          apb.transfer(1'b1, write_access, AddrCenter, 32'h0000_3333, rdata, error, aborted, waits);
          begin
            @(posedge vif.pclk);
            @(posedge vif.pclk);
            #(0.1 + 0.5 * k);
            if (kind == 0) core_reset_pulse(ResetMinNs);
            else both_reset_pulse(ResetMinNs);
          end
        join
        if (kind == 0 && aborted) fail("bench: a transfer aborted without presetn");
        if (!aborted && error) refused++;
        if (!aborted && !error && !write_access && rdata != 32'(token))
          fail($sformatf("read at offset %0d ended OKAY with %08h, expected %08h", k, rdata, 32'(token)));
        wait_core_ready("reset at an offset of an open request");
        if (kind == 0)
          expect_reg(AddrBridge, BridgeCoreReset, 32'hFFFF_FFFF, "BRIDGE after a reset of an open request");
        write_reg(AddrBridge, BridgeCoreReset);
        write_reg(AddrStep, 32'(token));
        expect_reg(AddrStep, 32'(token), 32'hFFFF_FFFF, "STEP written after a reset of an open request");
        expect_reg(AddrCenter, 0, 32'hFFFF_FFFF, "CENTER after a reset of an open request");
      end
      say($sformatf("%0d of 10 open requests ended with pslverr", refused));
      if (kind == 0 && refused == 0) fail("bench: no reset met an unacknowledged request");
    end

    // accesses while rst_n is low end at once with pslverr
    say("accesses while rst_n is low");
    write_reg(AddrCenter, 32'h00AA);
    set_resets(1'b1, 1'b0, 1'b0, 1'b0);
    fall_pclk = vif.pclk_cycles;

    // CORE_IN_RESET rises at the second or third pclk edge after rst_n falls
    forever begin
      read_reg(AddrBridge, bridge);
      if (bridge[1] && vif.pclk_cycles - fall_pclk < 2)
        fail($sformatf("CORE_IN_RESET rose %0d pclk edges after rst_n fell", vif.pclk_cycles - fall_pclk));
      if (!bridge[1] && vif.setup_pclk - fall_pclk > 4)
        fail($sformatf("CORE_IN_RESET still low %0d pclk edges after rst_n fell", vif.setup_pclk - fall_pclk));
      if (bridge[1]) break;
    end
    expect_reg(AddrBridge, BridgeCoreReset | BridgeCoreInReset, 32'hFFFF_FFFF, "BRIDGE while rst_n is low");
    apb.transfer(1'b1, 1'b0, AddrCenter, 32'h0, rdata, error, aborted, waits);
    if (!error || waits != 0) fail($sformatf("read in reset: pslverr %0b after %0d wait cycles", error, waits));
    apb.transfer(1'b1, 1'b1, AddrCtrl, CmdArm, rdata, error, aborted, waits);
    if (!error || waits != 0) fail($sformatf("write in reset: pslverr %0b after %0d wait cycles", error, waits));
    wait_clk(20);

    // a write in the first pclk cycle after rst_n rises may go either way
    @(posedge vif.pclk);
    #1;
    set_resets(1'b1, 1'b0, 1'b1, 1'b0);
    apb.transfer(1'b0, 1'b1, AddrCenter, 32'h0000_1111, rdata, error, aborted, waits);
    first_error = error;

    // CORE_IN_RESET falls at the second to fourth pclk edge after the release
    forever begin
      read_reg(AddrBridge, bridge);
      if (!bridge[1] && vif.pclk_cycles - core_release_pclk < 2)
        fail($sformatf("CORE_IN_RESET fell %0d pclk edges after rst_n rose", vif.pclk_cycles - core_release_pclk));
      if (bridge[1] && vif.setup_pclk - core_release_pclk > 5)
        fail($sformatf("CORE_IN_RESET still high %0d pclk edges after rst_n rose", vif.setup_pclk - core_release_pclk));
      if (!bridge[1]) break;
    end

    // the first access after CORE_IN_RESET falls is served
    apb.transfer(1'b0, 1'b1, AddrStep, 32'h0000_2222, rdata, error, aborted, waits);
    if (error) fail("write just after CORE_IN_RESET fell ended with pslverr");
    expect_reg(AddrStep, 32'h2222, 32'hFFFF_FFFF, "STEP written just after CORE_IN_RESET fell");
    read_reg(AddrCenter, center);
    if (center != (first_error ? 32'h0 : 32'h1111))
      fail($sformatf("CENTER %08h after a write in the first cycle after rst_n that ended with pslverr %0b",
                     center, first_error));
    expect_reg(AddrStatus, 0, 32'hFFFF_FFFF, "the ARM refused in reset left no capture armed");

    // a read in the first pclk cycle after rst_n rises
    core_reset_pulse(20.0);
    @(posedge vif.pclk);
    #1;
    apb.transfer(1'b0, 1'b0, AddrCapLen, 32'h0, rdata, error, aborted, waits);
    if (!error && rdata != 32'd512) fail($sformatf("CAP_LEN read just after rst_n: %08h", rdata));
    wait_core_ready("read after release");

    // CORE_RESET is write-one-to-clear
    expect_reg(AddrBridge, BridgeCoreReset, 32'hFFFF_FFFF, "BRIDGE after the resets");
    write_reg(AddrBridge, 32'h0);
    expect_reg(AddrBridge, BridgeCoreReset, 32'hFFFF_FFFF, "BRIDGE after writing zero");
    write_reg(AddrBridge, BridgeCoreInReset);
    expect_reg(AddrBridge, BridgeCoreReset, 32'hFFFF_FFFF, "BRIDGE after writing CORE_IN_RESET");
    write_reg(AddrBridge, BridgeCoreReset);
    expect_reg(AddrBridge, 0, 32'hFFFF_FFFF, "BRIDGE after clearing CORE_RESET");

    // normal operation
    say("estimate after the resets");
    estimate(1, cycles);

    // during delay-tap reads while a sweep writes the table
    say("rst_n during delay-tap reads in a sweep");
    capture(0);
    sweep_start(1'b1);
    start_cycle = vif.clk_cycles;
    reads = 0;
    newest = -1;
    target = rand_range(4, 24);
    reset_done = 0;
    fork
      while (!reset_done) begin
        entry = rand_range(0, 31);
        half = rand_range(0, 1);
        apb.transfer(1'b1, 1'b0, AddrDtap + 12'(8 * entry + 4 * half), 32'h0, rdata, error, aborted, waits);
        if (!error && rdata != dtap_half(1, entry, half) && rdata != dtap_half(0, entry, half))
          fail($sformatf("DTAP %0d.%0d read across rst_n: %08h is neither old %08h nor new %08h", entry, half,
                         rdata, dtap_half(1, entry, half), dtap_half(0, entry, half)));
        if (!error && rdata != dtap_half(1, entry, half) && entry > newest) newest = entry;
        reads++;
      end

      // reset once the sweep has passed a random entry
      begin
        while (newest < target) begin
          @(negedge vif.clk);
          if (vif.clk_cycles - start_cycle > 200000) fail("bench: the sweep never reached its reset point");
        end
        wait_clk(rand_range(0, 200));
        core_reset_pulse(ResetMinNs);
        reset_done = 1;
      end
    join
    wait_core_ready("reset during delay-tap reads");
    write_reg(AddrBridge, BridgeCoreReset);
    expect_reg(AddrStatus, 0, 32'hFFFF_FFFF, "STATUS after rst_n stopped the sweep");

    // the tables keep their contents, and the sweep wrote a prefix of entries
    written = 0;
    for (int k = 0; k < 32; k++) begin
      read_reg(AddrDtap + 12'(8 * k), low);
      read_reg(AddrDtap + 12'(8 * k + 4), high);
      is_new = low == dtap_half(0, k, 0) && high == dtap_half(0, k, 1);
      is_old = low == dtap_half(1, k, 0) && high == dtap_half(1, k, 1);
      if (!is_new && !is_old)
        fail($sformatf("DTAP entry %0d after rst_n stopped the sweep: %08h %08h is neither old nor new", k, high, low));
      if (is_new && !is_old && written < k)
        fail($sformatf("DTAP entry %0d holds the new value but entry %0d the old one", k, written));
      if (is_new && written == k) written++;
    end
    say($sformatf("%0d delay-tap reads before rst_n, %0d entries written by the stopped sweep (reset after entry %0d)",
                  reads, written, newest));
    check_scores(1, cfg_rounds[1]);
  endtask

  task automatic run_reset_apb();
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    int          waits;
    longint      start_cycle;
    longint      cycles;
    logic [31:0] center;

    load_case(0, "random_a");
    check_lanes(0);

    // leave CORE_RESET set
    core_reset_pulse(20.0);
    wait_core_ready("core reset");
    expect_reg(AddrBridge, BridgeCoreReset, 32'hFFFF_FFFF, "BRIDGE after a core reset");

    write_reg(AddrIntEnable, IntResult | IntSweepDone);
    sink.set_mode(ReadyRandom, 50);
    capture(0);
    program_search(0, cfg_rounds[0]);
    sweep_start(1'b1);

    // presetn in the access phase of a read, then an access in the first cycle
    say("presetn during a read");
    wait_clk(500);
    fork
      apb.transfer(1'b1, 1'b0, AddrStatus, 32'h0, rdata, error, aborted, waits);
      begin
        wait_pclk(2);
        #(0.3 + 0.1 * rand_range(0, 30));
        apb_reset_pulse(20.0);
      end
    join
    apb.transfer(1'b0, 1'b0, AddrCenter, 32'h0, rdata, error, aborted, waits);
    if (aborted || error || rdata != 32'(cfg_center[0]))
      fail($sformatf("read in the first cycle after presetn: pslverr %0b data %08h", error, rdata));
    expect_reg(AddrBridge, 0, 32'hFFFF_FFFF, "BRIDGE.CORE_RESET cleared by presetn");
    expect_reg(AddrStatus, StSweepBusy, StSweepBusy, "the sweep goes on through presetn");

    // presetn during a write: the write may or may not take effect
    say("presetn during a write");
    fork
      apb.transfer(1'b1, 1'b1, AddrCenter, 32'h0000_5A5A, rdata, error, aborted, waits);
      begin
        wait_pclk(1 + rand_range(0, 2));
        #(0.3 + 0.1 * rand_range(0, 30));
        apb_reset_pulse(ResetMinNs);
      end
    join
    read_reg(AddrCenter, center);
    if (center != 32'h5A5A && center != 32'(cfg_center[0]))
      fail($sformatf("CENTER %08h after presetn during its write", center));
    write_reg(AddrCenter, 32'(cfg_center[0]));

    // an access that starts while presetn is low waits and is then served
    say("access that starts while presetn is low");
    fork
      apb_reset_pulse(30.0);
      begin
        #(7.0);
        @(posedge vif.pclk);
        #1;
        apb.transfer(1'b0, 1'b0, AddrCapLen, 32'h0, rdata, error, aborted, waits);
        if (aborted || error || rdata != 32'(cfg_len[0]))
          fail($sformatf("read started in presetn: pslverr %0b data %08h", error, rdata));
      end
    join

    sweep_finish(0);

    // the search goes on through presetn pulses
    say("presetn during a search");
    search_start(0, 1'b0, cfg_rounds[0], start_cycle);
    for (int k = 0; k < 3; k++) begin
      wait_clk(rand_range(500, 2000));
      apb_reset_pulse(ResetMinNs);
      expect_reg(AddrStatus, StSearchBusy, StSearchBusy, "the search goes on through presetn");
    end
    search_wait(0, cfg_rounds[0], start_cycle, cycles);

    // irq drops in presetn and comes back after it
    wait_clk(20);
    check_irq("RESULT before presetn");
    apb_reset_pulse(ResetMinNs);
    check_irq("RESULT after presetn");
    search_check(0, cfg_rounds[0]);
    expect_reg(AddrCapLen, 32'(cfg_len[0]), 32'hFFFF_FFFF, "CAP_LEN kept through presetn");
    expect_reg(AddrShape, 32'(cfg_n[0]) | (32'(cfg_t[0]) << 16) | (32'(cfg_rounds[0]) << 24), 32'hFFFF_FFFF,
               "SHAPE kept through presetn");
    expect_reg(AddrStep, 32'(cfg_step[0]), 32'hFFFF_FFFF, "STEP kept through presetn");
    expect_reg(AddrIntEnable, IntResult | IntSweepDone, 32'hFFFF_FFFF, "INT_ENABLE kept through presetn");
    check_banks("after the presetn pulses");
  endtask

  task automatic run_reset_min();
    logic [31:0] rdata;
    logic [31:0] center;
    logic        error;
    logic        aborted;
    int          waits;
    longint      start;
    int          transfer_cycles;
    int          iteration;
    logic [15:0] token;
    logic [15:0] other;
    logic [11:0] address;
    logic [31:0] expected;
    logic        write;
    int          entry;
    int          half;

    load_case(0, "tap1");
    check_lanes(0);
    iteration = 0;

    // from random traffic, each reset at its minimum length
    for (int k = 0; k < 6; k++) begin
      say($sformatf("%s for 15 ns after random traffic", reset_name(k % 3)));
      sink.discard = 1;
      traffic_stop = 0;
      fork
        random_traffic();
        begin
          wait_clk(rand_range(200, 3000));
          traffic_stop = 1;
          reset_pulse(k % 3, ResetMinNs);
        end
      join
      recover(k % 3, $sformatf("%s after traffic", reset_name(k % 3)));
      works_normally(iteration++);
    end

    // in every clk cycle of a read, a write and a delay-tap read
    start = vif.clk_cycles;
    read_reg(AddrCenter, rdata);
    transfer_cycles = int'(vif.clk_cycles - start);
    say($sformatf("a register read takes %0d clk cycles", transfer_cycles));
    for (int kind = 0; kind < 3; kind++) begin
      for (int access = 0; access < 3; access++) begin
        write = access == 1;
        say($sformatf("%s for 15 ns in each clk cycle of a %s", reset_name(kind), access_name(access)));
        for (int j = 0; j <= transfer_cycles + 4; j++) begin
          token = 16'(rand32());
          other = token ^ 16'h5A5A;
          write_reg(AddrCenter, 32'(token));
          address = AddrCenter;
          expected = 32'(token);

          // Every sweep of this run reads tap1, so each entry holds its value.
          if (access == 2) begin
            entry = rand_range(0, 31);
            half = rand_range(0, 1);
            address = AddrDtap + 12'(8 * entry + 4 * half);
            expected = dtap_half(0, entry, half);
          end

          @(posedge vif.pclk);
          #1;
          fork
            apb.transfer(1'b0, write, address, 32'(other), rdata, error, aborted, waits);
            begin
              wait_clk(j);
              reset_pulse(kind, ResetMinNs);
            end
          join
          if (!write && !aborted && !error && rdata != expected)
            fail($sformatf("%s at cycle %0d of a %s of 0x%03h: OKAY with %08h, expected %08h", reset_name(kind), j,
                           access_name(access), address, rdata, expected));
          if (kind == ResetApb && !aborted && error)
            fail($sformatf("presetn at cycle %0d: pslverr without a core reset", j));
          if (kind == ResetApb) begin
            wait_core_ready("presetn in a transfer");
            read_reg(AddrCenter, center);
            if (center != 32'(token) && !(write && center == 32'(other)))
              fail($sformatf("presetn at cycle %0d of a %s: CENTER %08h", j, access_name(access), center));
          end
          recover(kind, $sformatf("%s at cycle %0d of a %s", reset_name(kind), j, access_name(access)));
          works_normally(iteration++);
        end
      end
    end
  endtask
