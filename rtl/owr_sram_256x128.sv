// Stripe and template bank wrapper

module owr_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  input  logic         bist_check,
  input  logic [127:0] bist_expect,
  output logic         bist_fail
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;

  // register the port next to the macro
  always_ff @(posedge clk) begin
    ce_q <= bist_sel ? bist_ce : ce;
    we_q <= bist_sel ? bist_we : we;
  end

  // hold the address between accesses to keep the macro pins still
  always_ff @(posedge clk) begin
    if (bist_sel ? bist_ce : ce) begin
      addr_q <= bist_sel ? bist_addr : addr;
    end
  end

  // Load the write data only for a write, through a gate of its own, since the macro reads it on a write alone
  logic write_enable;
  logic clk_write;

  assign write_enable = bist_sel ? (bist_ce && bist_we) : (ce && we);

  owr_icg u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (1'b0),
    .gclk        (clk_write)
  );

  always_ff @(posedge clk_write) begin
    wdata_q <= bist_sel ? bist_wdata : wdata;
  end

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (clk),
    .ce_in   (ce_q)
  );

  // compare read data during BIST
  always_ff @(posedge clk) begin
    bist_fail <= bist_check && (rdata != bist_expect);
  end

endmodule
