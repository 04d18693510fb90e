// Result port sink

class cde_tb_result;

  virtual cde_tb_if vif;
  int               ready_mode;
  int               ready_percent;
  bit               discard;
  logic [15:0]      words [$];
  longint           accept_cycles [$];
  longint           valid_rise_cycle;
  int               accepted_count;
  int               rise_count;
  int               reset_edges;
  int unsigned      random_state;
  logic             last_valid;
  logic             last_accepted;
  logic [15:0]      last_data;

  function new(virtual cde_tb_if vif, int seed);
    this.vif = vif;
    ready_mode = ReadyAlways;
    ready_percent = 50;
    discard = 0;
    valid_rise_cycle = 0;
    accepted_count = 0;
    rise_count = 0;
    reset_edges = 3;
    last_valid = 0;
    last_accepted = 0;
    last_data = '0;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0193);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic start();
    vif.res_ready = 0;
    fork
      count_reset_edges();
      watch();
    join_none
  endtask

  // count the edges that the reset window still covers
  task automatic count_reset_edges();
    forever begin
      @(posedge vif.clk);
      if (!vif.rst_n) reset_edges = 3;
      else if (reset_edges > 0) reset_edges--;
    end
  endtask

  // Choose ready for the coming edge, then sample the outputs that this edge
  // will see. The outputs are registered, so mid-cycle values are final.
  task automatic watch();
    logic accept;

    forever begin
      @(negedge vif.clk);
      case (ready_mode)
        ReadyAlways: vif.res_ready = 1;
        ReadyLow:    vif.res_ready = 0;
        default:     vif.res_ready = (next_random() % 100) < ready_percent;
      endcase

      // A reset may clear res_valid at once or at the next edge, so the port
      // is required low only from the first edge with rst_n low. At power-up
      // the flip-flops start from any state, so the port is judged only once
      // the reset has lasted its minimum of 17 edges.
      accept = 0;
      if (reset_edges > 0 || !vif.rst_n) begin
        if (vif.res_valid && reset_edges > 0 && vif.clk_cycles > 17)
          bench_fail("result port: res_valid high inside the reset window");
      end else begin
        if (last_valid && !last_accepted && vif.res_valid && vif.res_data != last_data)
          bench_fail($sformatf("result port: res_data changed from %04h to %04h while res_valid was high",
                               last_data, vif.res_data));
        if (last_accepted && vif.res_valid)
          bench_fail("result port: res_valid did not fall after the accepted word");
        if (last_valid && !last_accepted && !vif.res_valid)
          bench_fail("result port: res_valid fell before the word was accepted");
        if (vif.res_valid && (!last_valid || last_accepted)) begin
          valid_rise_cycle = vif.clk_cycles;
          rise_count++;
        end
        accept = vif.res_valid && vif.res_ready;
        if (accept) begin
          accepted_count++;
          if (!discard) begin
            words.push_back(vif.res_data);
            accept_cycles.push_back(vif.clk_cycles + 1);
          end
        end
      end
      last_valid = vif.res_valid && reset_edges == 0 && vif.rst_n;
      last_accepted = accept;
      last_data = vif.res_data;
    end
  endtask

  function automatic void set_mode(input int mode, input int percent);
    ready_mode = mode;
    ready_percent = percent;
  endfunction

  function automatic void flush();
    words.delete();
    accept_cycles.delete();
  endfunction

  function automatic int pending();
    return words.size();
  endfunction

  // wait for the next accepted word
  task automatic take(input longint timeout_cycles, output logic [15:0] word, output logic found,
                      output longint at_cycle);
    longint waited;

    waited = 0;
    while (words.size() == 0 && waited < timeout_cycles) begin
      @(negedge vif.clk);
      waited++;
    end
    found = words.size() != 0;
    word = '0;
    at_cycle = 0;
    if (found) begin
      word = words.pop_front();
      at_cycle = accept_cycles.pop_front();
    end
  endtask

endclass
