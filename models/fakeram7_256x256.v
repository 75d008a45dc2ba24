// Behavioural model of fakeram7_256x256 with ordinary writes, written from the macro's pin list
// (addr_in, we_in, wd_in, ce_in, clk, rd_out) and its Liberty view, as the models of the other macros
module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [255:0] wd_in,
  input clk,
  input ce_in
);

  reg [255:0] mem [0:255];

  // Read data is defined only in the cycle after a read with ce_in high
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 256'bx;
    end
  end

endmodule
