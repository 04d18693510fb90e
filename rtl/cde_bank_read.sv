// Bank macros' ports and read select

module cde_bank_read (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        read_bank,

  input  logic        cap_wr_en,
  input  logic [8:0]  cap_wr_addr,
  input  logic [63:0] cap_wr_data,

  input  logic        seq_rd_valid,
  input  logic [10:0] seq_rd_sample,
  input  logic        dtap_rd_valid,
  input  logic [8:0]  dtap_rd_word,

  output logic [7:0]  sample_i,
  output logic [7:0]  sample_q,
  output logic [63:0] word,

  output logic        a0_ce,
  output logic        a0_we,
  output logic [7:0]  a0_addr,
  output logic [63:0] a0_wdata,
  input  logic [63:0] a0_rdata,
  output logic        a1_ce,
  output logic        a1_we,
  output logic [7:0]  a1_addr,
  output logic [63:0] a1_wdata,
  input  logic [63:0] a1_rdata,
  output logic        b0_ce,
  output logic        b0_we,
  output logic [7:0]  b0_addr,
  output logic [63:0] b0_wdata,
  input  logic [63:0] b0_rdata,
  output logic        b1_ce,
  output logic        b1_we,
  output logic [7:0]  b1_addr,
  output logic [63:0] b1_wdata,
  input  logic [63:0] b1_rdata
);

  logic        read_valid;
  logic [10:0] read_addr;
  logic        read_a;
  logic        read_b;
  logic        write_a;
  logic        write_b;
  logic        select_bank;
  logic        select_macro;
  logic [1:0]  select_sample;
  logic [15:0] sample;

  // read address register
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= seq_rd_valid | dtap_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_rd_valid) begin
      read_addr <= seq_rd_sample;
    end else if (dtap_rd_valid) begin
      read_addr <= {dtap_rd_word, 2'b00};
    end
  end

  // read the read bank, write the other one
  assign read_a  = read_valid & ~read_bank;
  assign read_b  = read_valid & read_bank;
  assign write_a = cap_wr_en & read_bank;
  assign write_b = cap_wr_en & ~read_bank;

  // bank A macros
  assign a0_we    = write_a & ~cap_wr_addr[8];
  assign a0_ce    = a0_we | (read_a & ~read_addr[10]);
  assign a0_addr  = read_bank ? cap_wr_addr[7:0] : read_addr[9:2];
  assign a0_wdata = cap_wr_data;

  assign a1_we    = write_a & cap_wr_addr[8];
  assign a1_ce    = a1_we | (read_a & read_addr[10]);
  assign a1_addr  = read_bank ? cap_wr_addr[7:0] : read_addr[9:2];
  assign a1_wdata = cap_wr_data;

  // bank B macros
  assign b0_we    = write_b & ~cap_wr_addr[8];
  assign b0_ce    = b0_we | (read_b & ~read_addr[10]);
  assign b0_addr  = read_bank ? read_addr[9:2] : cap_wr_addr[7:0];
  assign b0_wdata = cap_wr_data;

  assign b1_we    = write_b & cap_wr_addr[8];
  assign b1_ce    = b1_we | (read_b & read_addr[10]);
  assign b1_addr  = read_bank ? read_addr[9:2] : cap_wr_addr[7:0];
  assign b1_wdata = cap_wr_data;

  // register the selects as the macro samples the address
  always_ff @(posedge clk) begin
    select_bank   <= read_bank;
    select_macro  <= read_addr[10];
    select_sample <= read_addr[1:0];
  end

  // select the macro, then the sample
  always_comb begin
    case ({select_bank, select_macro})
      2'b00:   word = a0_rdata;
      2'b01:   word = a1_rdata;
      2'b10:   word = b0_rdata;
      default: word = b1_rdata;
    endcase
  end

  assign sample   = word[16*select_sample +: 16];
  assign sample_i = sample[7:0];
  assign sample_q = sample[15:8];

endmodule
