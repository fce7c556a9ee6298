// Edgel pool
module ppht_pool (
  input wire clk,
  input wire rst_n,
  input wire scan_en,
  input wire load_select,
  input wire load_write,
  input wire [11:0] load_word,
  input wire [35:0] load_wdata,
  input wire access,
  input wire access_write,
  input wire [11:0] access_word,
  input wire [35:0] access_wdata,
  output wire [35:0] read_data
);

  reg read_pending_q;
  reg read_bank_q;
  reg [35:0] read_data_q;

  wire [38:0] bank0_rdata;
  wire [38:0] bank1_rdata;

  // select the loader while loading
  wire enable = load_select ? load_write : access;
  wire write = load_select | access_write;
  wire [11:0] word = load_select ? load_word : access_word;
  wire [35:0] wdata = load_select ? load_wdata : access_wdata;

  // split words over banks
  ppht_sram_2048x39 u_bank0 (
    .clk(clk),
    .test_enable(scan_en),
    .ce(enable & ~word[11]),
    .we(write),
    .addr(word[10:0]),
    .wdata({3'b000, wdata}),
    .rdata(bank0_rdata)
  );

  ppht_sram_2048x39 u_bank1 (
    .clk(clk),
    .test_enable(scan_en),
    .ce(enable & word[11]),
    .we(write),
    .addr(word[10:0]),
    .wdata({3'b000, wdata}),
    .rdata(bank1_rdata)
  );

  // register the read data
  always @(posedge clk) begin
    if (!rst_n)
      read_pending_q <= 1'b0;
    else
      read_pending_q <= enable & ~write;
  end

  always @(posedge clk) begin
    read_bank_q <= word[11];
    if (read_pending_q)
      read_data_q <= read_bank_q ? bank1_rdata[35:0] : bank0_rdata[35:0];
  end

  assign read_data = read_data_q;
endmodule
