// APB bridge

module cde_apb_bridge (
  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        clk,
  input  logic        core_reset_n,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  input  logic        bus_err,
  input  logic        irq_core
);

  localparam logic [11:0] BRIDGE_ADDR = 12'h0FC;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_REQUEST,
    APB_ABORT,
    APB_COMPLETE
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_WAIT,
    CORE_IDLE,
    CORE_BUSY,
    CORE_DROP
  } core_state_t;

  apb_state_t  apb_state;
  logic        request;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_seen;
  logic        core_up;
  logic        core_reset_flag;
  logic        bridge_access;
  logic        forward;
  logic [31:0] bridge_rdata;

  core_state_t core_state;
  logic        request_seen;
  logic        apb_up;
  logic        ack;
  logic [31:0] read_hold;
  logic        error_hold;

  // synchronizers from the core domain
  // The acknowledge and the core reset state are not cleared by the APB
  // reset, so that after it the bridge sees the core as it is.
  cde_sync u_ack_sync (
    .clk     (pclk),
    .reset_n (1'b1),
    .d       (ack),
    .q       (ack_seen)
  );

  cde_sync u_core_reset_sync (
    .clk     (pclk),
    .reset_n (1'b1),
    .d       (core_reset_n),
    .q       (core_up)
  );

  cde_sync u_irq_sync (
    .clk     (pclk),
    .reset_n (apb_reset_n),
    .d       (irq_core),
    .q       (irq)
  );

  // decode the setup phase
  assign bridge_access = apb_paddr == BRIDGE_ADDR;
  assign forward       = (apb_state == APB_IDLE) & apb_psel & ~bridge_access & core_up & ~ack_seen;
  assign bridge_rdata  = {30'd0, ~core_up, core_reset_flag};

  // access state machine
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      apb_state   <= APB_IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (apb_psel && bridge_access) begin
            apb_state   <= APB_COMPLETE;
            apb_pready  <= 1'b1;
            apb_prdata  <= bridge_rdata;
          end else if (apb_psel && !core_up) begin
            apb_state   <= APB_COMPLETE;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end else if (forward) begin
            apb_state   <= APB_REQUEST;
            request     <= 1'b1;
          end
        end

        APB_REQUEST: begin
          if (ack_seen) begin
            apb_state   <= APB_COMPLETE;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= error_hold;
            apb_prdata  <= read_hold;
          end else if (!core_up) begin
            apb_state   <= APB_ABORT;
          end
        end

        // Wait one more cycle before failing the access, because an
        // acknowledge raised just before the core reset can reach pclk
        // one cycle after the reset state does.
        APB_ABORT: begin
          apb_state   <= APB_COMPLETE;
          request     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= ack_seen ? error_hold : 1'b1;
          apb_prdata  <= ack_seen ? read_hold : '0;
        end

        default: begin
          apb_state   <= APB_IDLE;
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
        end
      endcase
    end
  end

  // hold the access while the request is open
  always_ff @(posedge pclk) begin
    if (forward) begin
      hold_write <= apb_pwrite;
      hold_addr  <= apb_paddr;
      hold_wdata <= apb_pwdata;
    end
  end

  assign bus_write = hold_write;
  assign bus_addr  = hold_addr;
  assign bus_wdata = hold_wdata;

  // sticky core reset flag
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      core_reset_flag <= 1'b0;
    end else if (!core_up) begin
      core_reset_flag <= 1'b1;
    end else if (apb_state == APB_IDLE && apb_psel && bridge_access && apb_pwrite && apb_pwdata[0]) begin
      core_reset_flag <= 1'b0;
    end
  end

  // synchronizers from the APB domain
  // The request synchronizer is not cleared by the core reset, so that
  // the core never takes a request left open across its reset for a new one.
  cde_sync u_request_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (request),
    .q       (request_seen)
  );

  cde_sync u_apb_reset_sync (
    .clk     (clk),
    .reset_n (core_reset_n),
    .d       (apb_reset_n),
    .q       (apb_up)
  );

  // serve one access per request
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_state <= CORE_WAIT;
      bus_valid  <= 1'b0;
    end else begin
      bus_valid <= 1'b0;
      case (core_state)
        CORE_WAIT: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
          end
        end

        CORE_IDLE: begin
          if (request_seen && apb_up) begin
            core_state <= CORE_BUSY;
            bus_valid  <= 1'b1;
          end
        end

        CORE_BUSY: begin
          if (bus_done && request_seen) begin
            core_state <= CORE_WAIT;
          end else if (bus_done) begin
            core_state <= CORE_IDLE;
          end else if (!request_seen) begin
            core_state <= CORE_DROP;
          end
        end

        // Finish an access whose request an APB reset withdrew, without an
        // acknowledge, even if a new request is already open.
        default: begin
          if (bus_done) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // The acknowledge and the read data keep their state through a core reset,
  // so that an access acknowledged before the reset completes with OKAY and
  // its data. The acknowledge falls with the request.
  always_ff @(posedge clk) begin
    if (!request_seen) begin
      ack <= 1'b0;
    end else if (core_reset_n && core_state == CORE_BUSY && bus_done) begin
      ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_BUSY && bus_done) begin
      read_hold  <= bus_rdata;
      error_hold <= bus_err;
    end
  end

endmodule
