// Simulation model of the fakeram7_2048x39 macro: single port, registered read, a write replaces the word.
module fakeram7_2048x39 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [10:0]  addr_in,
  input  wire [38:0] wd_in,
  output reg  [38:0] rd_out
);

  reg [38:0] mem [0:2047];

  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end

endmodule
