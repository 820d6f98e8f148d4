// Stripe buffer

module owr_stripe_buf (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_en,
  input  logic [2:0]   wr_bank,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,

  input  logic         rd_a_en,
  input  logic [2:0]   rd_a_bank,
  input  logic [7:0]   rd_a_addr,
  output logic [127:0] rd_a_data,

  input  logic         rd_b_en,
  input  logic [2:0]   rd_b_bank,
  input  logic [7:0]   rd_b_addr,
  output logic [127:0] rd_b_data,

  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  input  logic         bist_check,
  input  logic [127:0] bist_expect,
  output logic [5:0]   bist_fail
);

  localparam int BANKS = 6;

  // decode bank requests
  logic [BANKS-1:0] wr_hit;
  logic [BANKS-1:0] a_hit;
  logic [BANKS-1:0] b_hit;
  logic [BANKS-1:0] bank_ce;
  logic [7:0]       bank_addr [BANKS];

  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      wr_hit[i] = wr_en && (wr_bank == 3'(i));
      a_hit[i] = rd_a_en && (rd_a_bank == 3'(i));
      b_hit[i] = rd_b_en && (rd_b_bank == 3'(i));
      bank_ce[i] = wr_hit[i] || a_hit[i] || b_hit[i];
      if (wr_hit[i]) begin
        bank_addr[i] = wr_addr;
      end else if (a_hit[i]) begin
        bank_addr[i] = rd_a_addr;
      end else begin
        bank_addr[i] = rd_b_addr;
      end
    end
  end

  // instantiate the banks
  logic [127:0] bank_rdata [BANKS];

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    owr_sram_256x128 u_sram (
      .clk         (clk),
      .ce          (bank_ce[i]),
      .we          (wr_hit[i]),
      .addr        (bank_addr[i]),
      .wdata       (wr_data),
      .rdata       (bank_rdata[i]),
      .bist_sel    (bist_sel),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_fail   (bist_fail[i])
    );
  end

  // follow each read to the cycle its data leaves the macro
  logic [BANKS-1:0] a_sel_1;
  logic [BANKS-1:0] a_sel_2;
  logic [BANKS-1:0] b_sel_1;
  logic [BANKS-1:0] b_sel_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_sel_1 <= '0;
      a_sel_2 <= '0;
      b_sel_1 <= '0;
      b_sel_2 <= '0;
    end else begin
      a_sel_1 <= a_hit & ~wr_hit;
      a_sel_2 <= a_sel_1;
      b_sel_1 <= b_hit & ~wr_hit & ~a_hit;
      b_sel_2 <= b_sel_1;
    end
  end

  // select the bank in the read cycle
  logic [127:0] a_mux;
  logic [127:0] b_mux;

  always_comb begin
    a_mux = '0;
    b_mux = '0;
    for (int i = 0; i < BANKS; i++) begin
      a_mux = a_mux | (bank_rdata[i] & {128{a_sel_2[i]}});
      b_mux = b_mux | (bank_rdata[i] & {128{b_sel_2[i]}});
    end
  end

  // capture read data only in the cycle it returns
  always_ff @(posedge clk) begin
    if (|a_sel_2) begin
      rd_a_data <= a_mux;
    end
  end

  always_ff @(posedge clk) begin
    if (|b_sel_2) begin
      rd_b_data <= b_mux;
    end
  end

endmodule
