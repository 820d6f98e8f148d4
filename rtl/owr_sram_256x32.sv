// Offset store wrapper

module owr_sram_256x32 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata,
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
  logic [31:0]  wdata_q;

  // register the port next to the macro
  always_ff @(posedge clk) begin
    ce_q <= bist_sel ? bist_ce : ce;
    we_q <= bist_sel ? bist_we : we;
  end

  // hold address and data between accesses to keep the macro pins still
  always_ff @(posedge clk) begin
    if (bist_sel ? bist_ce : ce) begin
      addr_q <= bist_sel ? bist_addr : addr;
      wdata_q <= bist_sel ? bist_wdata[31:0] : wdata;
    end
  end

  fakeram7_256x32 u_macro (
    .rd_out  (rdata),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (clk),
    .ce_in   (ce_q)
  );

  // compare read data during BIST
  always_ff @(posedge clk) begin
    bist_fail <= bist_check && (rdata != bist_expect[31:0]);
  end

endmodule
