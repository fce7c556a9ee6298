// 256x128 single-port SRAM
module ppht_sram_256x128 (
  input wire clk,
  input wire test_enable,
  input wire ce,
  input wire we,
  input wire [7:0] addr,
  input wire [127:0] wdata,
  output wire [127:0] rdata
);

  wire ram_clk;

  // clock the macro only in cycles that access it
  // The macro's clock pin draws its full internal power at every edge, whether or not ce is high.
  ppht_clock_gate u_clock_gate (
    .clk(clk),
    .enable(ce),
    .test_enable(test_enable),
    .gated_clk(ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk(ram_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );
endmodule
