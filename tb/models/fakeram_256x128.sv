// Behavioural model of the 256x128 macro

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  // Stuck cell for the BIST checks, off unless +sram_stuck names this instance by the end of its path.
  // Bit 5 of word 200 reads as 1. That word holds no template value in T2 or T3 and no offset of the bench frames.
  localparam logic [7:0] STUCK_WORD = 8'd200;
  localparam int STUCK_BIT = 5;

  logic [127:0] stuck_mask = '0;

  initial begin
    string path;
    string here;
    here = $sformatf("%m");
    if ($value$plusargs("sram_stuck=%s", path) && path.len() > 0 && path.len() <= here.len()
        && here.substr(here.len() - path.len(), here.len() - 1) == path) begin
      stuck_mask[STUCK_BIT] = 1'b1;
      $display("%m: bit %0d of word %0d stuck at 1", STUCK_BIT, STUCK_WORD);
    end
  end

  // replace on write, drive data only in the cycle after a read
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= (addr_in == STUCK_WORD) ? (mem[addr_in] | stuck_mask) : mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
