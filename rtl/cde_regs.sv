// Registers and table ports

module cde_regs #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        core_reset_n,

  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_done,
  output logic [31:0] bus_rdata,
  output logic        bus_err,
  output logic        irq_core,

  output logic        cap_arm,
  output logic [9:0]  cap_len,
  input  logic        cap_armed,
  input  logic        cap_busy,
  input  logic        cap_done,
  output logic        read_bank,

  output logic        sweep_start,
  output logic [9:0]  block_len,
  input  logic        sweep_busy,
  input  logic        sweep_done,

  output logic        search_start,
  output logic [11:0] shape_n,
  output logic [6:0]  shape_t,
  output logic [3:0]  shape_rounds,
  output logic [15:0] center,
  output logic [15:0] step,
  input  logic        search_busy,
  input  logic [2:0]  search_round,
  input  logic        res_push,
  input  logic [15:0] res_word,
  input  logic        res_no_signal,
  input  logic        res_pending,

  input  logic        dtap_we,
  input  logic [4:0]  dtap_waddr,
  input  logic [45:0] dtap_wdata,
  input  logic        score_we,
  input  logic [6:0]  score_waddr,
  input  logic [63:0] score_wdata,

  output logic        dtab_ce,
  output logic        dtab_we,
  output logic [4:0]  dtab_addr,
  output logic [45:0] dtab_wdata,
  input  logic [45:0] dtab_rdata,
  output logic        stab_ce,
  output logic        stab_we,
  output logic [6:0]  stab_addr,
  output logic [63:0] stab_wdata,
  input  logic [63:0] stab_rdata
);

  // register word index in the first 64 bytes
  localparam logic [3:0] INDEX_ID         = 4'd0;
  localparam logic [3:0] INDEX_CTRL       = 4'd1;
  localparam logic [3:0] INDEX_STATUS     = 4'd2;
  localparam logic [3:0] INDEX_INT_STATUS = 4'd3;
  localparam logic [3:0] INDEX_INT_ENABLE = 4'd4;
  localparam logic [3:0] INDEX_ERROR      = 4'd5;
  localparam logic [3:0] INDEX_CAP_LEN    = 4'd6;
  localparam logic [3:0] INDEX_SHAPE      = 4'd7;
  localparam logic [3:0] INDEX_CENTER     = 4'd8;
  localparam logic [3:0] INDEX_STEP       = 4'd9;
  localparam logic [3:0] INDEX_RESULT     = 4'd10;
  localparam logic [3:0] INDEX_BLOCK      = 4'd11;

  localparam logic [31:0] ID_VALUE = {16'hCDE0, 8'h01, 8'(LANES)};

  logic [3:0]  index;
  logic        register_hit;
  logic        dtap_hit;
  logic        scores_hit;
  logic        bad_access;
  logic        register_write;
  logic        table_read;
  logic [31:0] register_rdata;

  logic [2:0]  int_status;
  logic [3:0]  int_enable;
  logic [3:0]  error;
  logic [3:0]  error_set;
  logic [16:0] result;
  logic [9:0]  read_len;
  logic [9:0]  fill_len;
  logic        cap_waiting;

  logic        ctrl_write;
  logic        arm_cmd;
  logic        sweep_cmd;
  logic        search_cmd;
  logic        new_block;
  logic        cap_armed_seen;
  logic        cap_busy_seen;
  logic        sweep_busy_seen;
  logic        search_busy_seen;
  logic        capture_engaged;
  logic        arm_busy;
  logic        arm_bad_length;
  logic        arm_accept;
  logic        run_cmd;
  logic        run_busy;
  logic        run_no_block;
  logic        run_bad_shape;
  logic        run_accept;
  logic        swap;
  logic [9:0]  run_len;
  logic [12:0] shape_span;
  logic        shape_bad;

  logic        table_pending;
  logic        table_scores;
  logic [6:0]  table_entry;
  logic        table_upper;
  logic        table_issue;
  logic        table_return;
  logic [31:0] table_rdata;

  // decode the access
  assign index        = bus_addr[5:2];
  assign register_hit = (bus_addr[11:6] == 6'd0) & (index <= INDEX_BLOCK);
  assign dtap_hit     = bus_addr[11:8] == 4'h4;
  assign scores_hit   = bus_addr[11:10] == 2'b10;
  assign bad_access   = (bus_addr[1:0] != 2'b00)
                      | ~(register_hit | dtap_hit | scores_hit)
                      | (bus_write & (dtap_hit | scores_hit));

  assign register_write = bus_valid & bus_write & ~bad_access;
  assign table_read     = bus_valid & ~bus_write & ~bad_access & (dtap_hit | scores_hit);

  // commands
  assign ctrl_write = register_write & (index == INDEX_CTRL);
  assign arm_cmd    = ctrl_write & bus_wdata[0];
  assign sweep_cmd  = ctrl_write & bus_wdata[1];
  assign search_cmd = ctrl_write & bus_wdata[2];
  assign new_block  = bus_wdata[3];

  // Unit states as the commands and reads see them
  // A unit's start strobe counts as armed or busy, and its done pulse as busy,
  // so that the flag falls at the edge at which the state that follows it
  // (CAP_WAITING, INT_STATUS) rises: no cycle lies between the two.
  assign cap_armed_seen  = cap_armed | cap_arm;
  assign cap_busy_seen   = cap_busy | cap_done;
  assign sweep_busy_seen = sweep_busy | sweep_start | sweep_done;
  assign search_busy_seen = search_busy | search_start;

  // check an arm on its own
  assign capture_engaged = cap_armed_seen | cap_busy_seen;
  assign arm_busy        = arm_cmd & capture_engaged;
  assign arm_bad_length  = arm_cmd & ~capture_engaged & ((cap_len == 10'd0) | (cap_len > 10'd512));
  assign arm_accept      = arm_cmd & ~capture_engaged & ~arm_bad_length;

  // check a sweep or search: busy, then no block, then bad shape
  assign run_cmd       = sweep_cmd | search_cmd;
  assign run_busy      = run_cmd & (sweep_busy_seen | search_busy_seen | (sweep_cmd & search_cmd));
  assign run_no_block  = run_cmd & ~run_busy & (new_block ? ~cap_waiting : (read_len == 10'd0));
  assign run_len       = new_block ? fill_len : read_len;
  assign shape_span    = 13'(shape_n) + 13'(shape_t) - 13'd1;
  assign shape_bad     = (shape_n == 12'd0)
                       | (shape_t == 7'd0)
                       | (shape_t > 7'd64)
                       | (shape_rounds == 4'd0)
                       | (shape_rounds > 4'd8)
                       | (shape_span > {1'b0, run_len, 2'b00});
  assign run_bad_shape = search_cmd & ~run_busy & ~run_no_block & shape_bad;
  assign run_accept    = run_cmd & ~run_busy & ~run_no_block & ~run_bad_shape;
  assign swap          = run_accept & new_block;

  assign error_set = {run_no_block, arm_busy | run_busy, run_bad_shape, arm_bad_length};

  // command strobes
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      cap_arm      <= 1'b0;
      sweep_start  <= 1'b0;
      search_start <= 1'b0;
    end else begin
      cap_arm      <= arm_accept;
      sweep_start  <= run_accept & sweep_cmd;
      search_start <= run_accept & search_cmd;
    end
  end

  // bank state
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      read_bank   <= 1'b0;
      read_len    <= '0;
      cap_waiting <= 1'b0;
    end else begin
      if (swap) begin
        read_bank <= ~read_bank;
        read_len  <= fill_len;
      end
      if (arm_accept || swap) begin
        cap_waiting <= 1'b0;
      end else if (cap_done) begin
        cap_waiting <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arm_accept) begin
      fill_len <= cap_len;
    end
  end

  assign block_len = read_len;

  // configuration
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      int_enable   <= '0;
      cap_len      <= 10'd512;
      shape_n      <= '0;
      shape_t      <= '0;
      shape_rounds <= 4'd8;
      center       <= '0;
      step         <= '0;
    end else if (register_write) begin
      case (index)
        INDEX_INT_ENABLE: int_enable <= bus_wdata[3:0];
        INDEX_CAP_LEN:    cap_len <= bus_wdata[9:0];
        INDEX_SHAPE: begin
          shape_n      <= bus_wdata[11:0];
          shape_t      <= bus_wdata[22:16];
          shape_rounds <= bus_wdata[27:24];
        end
        INDEX_CENTER:     center <= bus_wdata[15:0];
        INDEX_STEP:       step <= bus_wdata[15:0];
        default: ;
      endcase
    end
  end

  // interrupt status and errors, events win over a clear
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      int_status <= '0;
      error      <= '0;
      result     <= '0;
    end else begin
      if (register_write && index == INDEX_INT_STATUS) begin
        int_status <= (int_status & ~bus_wdata[2:0]) | {cap_done, sweep_done, res_push};
      end else begin
        int_status <= int_status | {cap_done, sweep_done, res_push};
      end
      if (register_write && index == INDEX_ERROR) begin
        error <= (error & ~bus_wdata[3:0]) | error_set;
      end else begin
        error <= error | error_set;
      end
      if (res_push) begin
        result <= {res_no_signal, res_word};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      irq_core <= 1'b0;
    end else begin
      irq_core <= |({|error, int_status} & int_enable);
    end
  end

  // register read data
  always_comb begin
    case (index)
      INDEX_ID:         register_rdata = ID_VALUE;
      INDEX_STATUS:     register_rdata = {21'd0, search_round, result[16], res_pending, search_busy_seen,
                                          sweep_busy_seen, read_bank, cap_waiting, cap_busy_seen,
                                          cap_armed_seen};
      INDEX_INT_STATUS: register_rdata = {28'd0, |error, int_status};
      INDEX_INT_ENABLE: register_rdata = {28'd0, int_enable};
      INDEX_ERROR:      register_rdata = {28'd0, error};
      INDEX_CAP_LEN:    register_rdata = {22'd0, cap_len};
      INDEX_SHAPE:      register_rdata = {4'd0, shape_rounds, 1'b0, shape_t, 4'd0, shape_n};
      INDEX_CENTER:     register_rdata = {16'd0, center};
      INDEX_STEP:       register_rdata = {16'd0, step};
      INDEX_RESULT:     register_rdata = {15'd0, result};
      INDEX_BLOCK:      register_rdata = {6'd0, cap_waiting ? fill_len : 10'd0, 6'd0, read_len};
      default:          register_rdata = '0;
    endcase
  end

  // table read: wait for a cycle without a datapath write
  assign table_issue = table_pending & (table_scores ? ~score_we : ~dtap_we);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      table_pending <= 1'b0;
      table_return  <= 1'b0;
    end else begin
      table_return <= table_issue;
      if (table_read) begin
        table_pending <= 1'b1;
      end else if (table_issue) begin
        table_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_read) begin
      table_scores <= scores_hit;
      table_entry  <= scores_hit ? bus_addr[9:3] : {2'b00, bus_addr[7:3]};
      table_upper  <= bus_addr[2];
    end
  end

  // table macro ports, the datapath first
  assign dtab_ce    = dtap_we | (table_issue & ~table_scores);
  assign dtab_we    = dtap_we;
  assign dtab_addr  = dtap_we ? dtap_waddr : table_entry[4:0];
  assign dtab_wdata = dtap_wdata;

  assign stab_ce    = score_we | (table_issue & table_scores);
  assign stab_we    = score_we;
  assign stab_addr  = score_we ? score_waddr : table_entry;
  assign stab_wdata = score_wdata;

  // pick the table half, Q and I of the delay-tap table sign-extended
  always_comb begin
    case ({table_scores, table_upper})
      2'b00:   table_rdata = {{9{dtab_rdata[22]}}, dtab_rdata[22:0]};
      2'b01:   table_rdata = {{9{dtab_rdata[45]}}, dtab_rdata[45:23]};
      2'b10:   table_rdata = stab_rdata[31:0];
      default: table_rdata = stab_rdata[63:32];
    endcase
  end

  // answer the bridge
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      bus_done <= 1'b0;
    end else begin
      bus_done <= (bus_valid & ~table_read) | table_return;
    end
  end

  always_ff @(posedge clk) begin
    if (table_return) begin
      bus_rdata <= table_rdata;
      bus_err   <= 1'b0;
    end else if (bus_valid) begin
      bus_rdata <= (bus_write || bad_access) ? 32'd0 : register_rdata;
      bus_err   <= bad_access;
    end
  end

endmodule
