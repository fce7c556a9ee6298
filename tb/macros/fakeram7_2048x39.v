// fakeram7_2048x39 simulation model
module fakeram7_2048x39 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  output reg [39-1:0] rd_out;
  input [11-1:0] addr_in;
  input we_in;
  input [39-1:0] wd_in;
  input clk;
  input ce_in;

  reg [39-1:0] mem [0:2048-1];

  // read old data, then write; unknown data when idle as in the kit model
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= {39{1'bx}};
    end
  end
endmodule
