// Snapshot port driver

class cde_tb_snapshot;

  virtual cde_tb_if vif;
  bit               busy;
  int               beats_sent;
  int unsigned      random_state;

  function new(virtual cde_tb_if vif, int seed);
    this.vif = vif;
    busy = 0;
    beats_sent = 0;
    random_state = 32'h2545_F491 ^ (seed * 32'h0100_0193);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic start();
    vif.snap_i = '0;
    vif.snap_q = '0;
    vif.snap_valid = 0;
    vif.snap_start = 0;
  endtask

  // unpack a bank word onto the port
  task automatic drive_word(input logic [63:0] word);
    for (int j = 0; j < 4; j++) begin
      vif.snap_i[8*j +: 8] = word[16*j +: 8];
      vif.snap_q[8*j +: 8] = word[16*j + 8 +: 8];
    end
  endtask

  // One junk cycle. A junk beat never carries snap_start with snap_valid,
  // but snap_start alone is driven to show that it is ignored.
  task automatic junk_cycle(input bit valid_allowed);
    @(negedge vif.clk);
    vif.snap_i = next_random();
    vif.snap_q = next_random();
    vif.snap_valid = valid_allowed && next_random() % 2 == 0;
    vif.snap_start = !vif.snap_valid && next_random() % 4 == 0;
  endtask

  // Send one block: junk beats first, then beat 0 with snap_start and the
  // other beats with random gaps, then junk after the last beat.
  task automatic send(input logic [67:0] words [512], input int length, input int junk_beats,
                      input int gap_percent, input int tail_beats);
    busy = 1;
    beats_sent = 0;
    for (int k = 0; k < junk_beats; k++) junk_cycle(1);

    for (int w = 0; w < length; w++) begin
      while (w > 0 && (next_random() % 100) < gap_percent) junk_cycle(0);
      @(negedge vif.clk);
      drive_word(words[w][63:0]);
      vif.snap_valid = 1;
      vif.snap_start = w == 0 ? 1'b1 : next_random() % 16 == 0;
      beats_sent = w + 1;
    end

    for (int k = 0; k < tail_beats; k++) junk_cycle(1);
    @(negedge vif.clk);
    vif.snap_valid = 0;
    vif.snap_start = 0;
    busy = 0;
  endtask

  // Send one block without gaps, beat 0 driven at the falling edge of clk
  // at which clk_cycles equals first_cycle.
  task automatic send_from(input logic [67:0] words [512], input int length, input longint first_cycle);
    busy = 1;
    beats_sent = 0;
    do @(negedge vif.clk); while (vif.clk_cycles < first_cycle);
    if (vif.clk_cycles != first_cycle)
      bench_fail($sformatf("snapshot: beat 0 due at cycle %0d, now %0d", first_cycle, vif.clk_cycles));

    for (int w = 0; w < length; w++) begin
      drive_word(words[w][63:0]);
      vif.snap_valid = 1;
      vif.snap_start = w == 0;
      beats_sent = w + 1;
      @(negedge vif.clk);
    end

    vif.snap_valid = 0;
    vif.snap_start = 0;
    busy = 0;
  endtask

  // beats and starts while nothing may capture them
  task automatic send_stray(input int beats);
    busy = 1;
    for (int k = 0; k < beats; k++) begin
      @(negedge vif.clk);
      vif.snap_i = next_random();
      vif.snap_q = next_random();
      vif.snap_valid = next_random() % 4 != 0;
      vif.snap_start = next_random() % 4 == 0;
    end
    @(negedge vif.clk);
    vif.snap_valid = 0;
    vif.snap_start = 0;
    busy = 0;
  endtask

endclass
