// fakeram_256x64 simulation model
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  output reg [64-1:0] rd_out;
  input [8-1:0] addr_in;
  input we_in;
  input [64-1:0] wd_in;
  input clk;
  input ce_in;

  reg [64-1:0] mem [0:256-1];

  // read old data, then write; unknown data when idle as in the kit model
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

`ifdef PPHT_RAM_MIRROR
  // report each write to the testbench's mirror (tb/ppht_ram_mirror.sv)
  int mirror_key;
  initial mirror_key = ppht_ram_mirror::attach_accum($sformatf("%m"));
  always @(posedge clk)
    if (ce_in && we_in)
      ppht_ram_mirror::accum_write(mirror_key, addr_in, wd_in);
`endif
endmodule
