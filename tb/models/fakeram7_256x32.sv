// Behavioural model of the 256x32 macro

module fakeram7_256x32 (
  output logic [31:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [31:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [31:0]  mem [0:255];

  // Stuck cell for the BIST checks, off unless +sram_stuck names this instance by the end of its path.
  // Bit 5 of word 200 reads as 1. That word holds no template value in T2 or T3 and no offset of the bench frames.
  localparam logic [7:0] STUCK_WORD = 8'd200;
  localparam int STUCK_BIT = 5;

  logic [31:0] stuck_mask = '0;

  string stuck_path;
  string instance_path;

  initial begin
    instance_path = $sformatf("%m");
    if ($value$plusargs("sram_stuck=%s", stuck_path) && stuck_path.len() > 0 && stuck_path.len() <= instance_path.len()
        && instance_path.substr(instance_path.len() - stuck_path.len(), instance_path.len() - 1) == stuck_path) begin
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
