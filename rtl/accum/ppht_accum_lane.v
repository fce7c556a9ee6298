// Accumulator lane
module ppht_accum_lane #(
  parameter LANES = 16,
  parameter LANE = 0
) (
  input wire clk,
  input wire rst_n,
  input wire scan_en,
  input wire [1:0] acc_id,
  input wire start_valid,
  input wire [1:0] start_op,
  input wire [4:0] x_one,
  input wire [3:0] x_two,
  input wire [4:0] x_negative,
  input wire [4:0] y_one,
  input wire [3:0] y_two,
  input wire [4:0] y_negative,
  output reg peak_valid,
  output reg [7:0] peak_count,
  output reg [$clog2(64 / LANES)-1:0] peak_slot
);

  localparam ANGLES = 64 / LANES;
  localparam SLOT_BITS = $clog2(ANGLES);
  localparam BANKS = ANGLES / 4;
  localparam BANK_BITS = (BANKS > 1) ? $clog2(BANKS) : 1;
  localparam integer LAST_START_VALUE = 2 * ANGLES - 2;
  localparam integer LAST_SLOT_VALUE = ANGLES - 1;
  localparam integer LANE_BASE_VALUE = LANE * ANGLES;
  localparam [SLOT_BITS:0] LAST_START = LAST_START_VALUE[SLOT_BITS:0];
  localparam [SLOT_BITS-1:0] LAST_SLOT = LAST_SLOT_VALUE[SLOT_BITS-1:0];
  localparam [5:0] LANE_BASE = LANE_BASE_VALUE[5:0];

  wire lane_clk;
  wire lane_busy;
  reg lane_active;

  reg [SLOT_BITS:0] step;
  wire start_update;
  wire start_clear;
  wire slot_start;
  wire [SLOT_BITS-1:0] start_slot;
  wire [SLOT_BITS-1:0] lookup_slot;
  wire [5:0] lookup_angle;
  wire lookup_load;
  wire [12:0] cos_term;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [12:0] sin_term;
  /* verilator lint_on UNUSEDSIGNAL */
  reg [12:0] cos_next;
  reg [11:0] sin_next;
  wire [8:0] bin;

  reg m_valid;
  reg m_vote;
  reg [SLOT_BITS-1:0] m_slot;

  reg clear_active;
  reg [7:0] clear_address;

  reg a_update;
  reg a_clear;
  reg a_vote;
  reg [7:0] a_address;
  reg a_half;
  wire [BANK_BITS-1:0] a_bank;
  reg [SLOT_BITS-1:0] a_slot;

  reg b_update;
  reg b_clear;
  reg b_vote;
  reg [7:0] b_address;
  reg b_half;
  wire [BANK_BITS-1:0] b_bank;
  reg [SLOT_BITS-1:0] b_slot;

  reg c_update;
  reg c_clear;
  reg c_bypass;
  reg c_vote;
  reg [7:0] c_address;
  reg c_half;
  reg [SLOT_BITS-1:0] c_slot;
  reg [63:0] read_data;
  wire [2:0] c_byte;

  reg d_write;
  reg d_clear;
  reg d_vote;
  reg [7:0] d_address;
  wire [BANK_BITS-1:0] d_bank;
  reg [SLOT_BITS-1:0] d_slot;
  reg [7:0] d_count;
  reg [63:0] write_word;

  wire [7:0] sram_address;
  wire [63:0] bank_rdata [0:BANKS-1];
  wire [63:0] bank_word;

  wire [63:0] source_word;
  wire [7:0] old_count;
  wire at_limit;
  wire [7:0] stepped_count;
  wire [7:0] new_count;
  wire [63:0] merged_word;

  // gate the lane clock
  // The gate is held open in reset so that the reset reaches every register.
  // lane_active registers the OR of all stages one cycle early, which keeps
  // the wide OR off the enable and costs one extra clock after the work ends.
  assign lane_busy = ~rst_n | start_valid | lane_active;

  always @(posedge lane_clk) begin
    if (!rst_n)
      lane_active <= 1'b0;
    else
      lane_active <= start_valid | (step != 0) | m_valid | clear_active | a_update | a_clear | b_update | b_clear | c_update | c_clear | d_vote;
  end

  ppht_clock_gate u_clock_gate (
    .clk(clk),
    .enable(lane_busy),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // decode the broadcast
  assign start_update = start_valid & ~start_op[1];
  assign start_clear = start_valid & start_op[1];
  assign slot_start = start_update | ((step != 0) & ~step[0]);
  assign start_slot = step[SLOT_BITS:1];

  // step through the angles, one every two cycles
  always @(posedge lane_clk) begin
    if (!rst_n)
      step <= 0;
    else if (start_update)
      step <= 1;
    else if (step == 0 || step == LAST_START)
      step <= 0;
    else
      step <= step + 1'b1;
  end

  // look up the angle constants
  // Look up each slot's constants one cycle before the slot starts, and
  // hold those of slot 0 while idle, to keep the table and the position
  // input off the product path. The sine constants are never negative, so
  // the sign bit is not kept.
  assign lookup_slot = step[0] ? step[SLOT_BITS:1] + 1'b1 : {SLOT_BITS{1'b0}};
  assign lookup_load = ~rst_n | step[0] | (step == LAST_START);
  assign lookup_angle = LANE_BASE | {{(6 - SLOT_BITS){1'b0}}, lookup_slot};

  ppht_angle_table u_angle_table (
    .angle({acc_id, lookup_angle}),
    .cos_term(cos_term),
    .sin_term(sin_term)
  );

  always @(posedge lane_clk) begin
    if (lookup_load) begin
      cos_next <= cos_term;
      sin_next <= sin_term[11:0];
    end
  end

  // compute the bin address
  ppht_accum_bin u_bin (
    .clk(lane_clk),
    .load(slot_start),
    .cos_term(cos_next),
    .sin_term({1'b0, sin_next}),
    .x_one(x_one),
    .x_two(x_two),
    .x_negative(x_negative),
    .y_one(y_one),
    .y_two(y_two),
    .y_negative(y_negative),
    .bin(bin)
  );

  // register the slot start
  always @(posedge lane_clk) begin
    if (!rst_n)
      m_valid <= 1'b0;
    else
      m_valid <= slot_start;
  end

  always @(posedge lane_clk) begin
    if (slot_start) begin
      m_slot <= start_slot;
      m_vote <= ~start_op[0];
    end
  end

  // pick the memory of each slot
  generate
    if (BANKS > 1) begin : g_bank_select
      assign a_bank = a_slot[SLOT_BITS-1:2];
      assign b_bank = b_slot[SLOT_BITS-1:2];
      assign d_bank = d_slot[SLOT_BITS-1:2];
    end else begin : g_single_bank
      assign a_bank = 1'b0;
      assign b_bank = 1'b0;
      assign d_bank = 1'b0;
    end
  endgenerate

  // count through the words to clear
  always @(posedge lane_clk) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_address <= 8'd0;
    end else if (start_clear) begin
      clear_active <= 1'b1;
      clear_address <= 8'd0;
    end else if (clear_active) begin
      clear_active <= clear_address != 8'd255;
      clear_address <= clear_address + 8'd1;
    end
  end

  // register the address
  always @(posedge lane_clk) begin
    if (!rst_n) begin
      a_update <= 1'b0;
      a_clear <= 1'b0;
    end else begin
      a_update <= m_valid;
      a_clear <= clear_active;
    end
  end

  always @(posedge lane_clk) begin
    if (clear_active)
      a_address <= clear_address;
    else if (m_valid)
      a_address <= bin[8:1];
  end

  always @(posedge lane_clk) begin
    if (m_valid) begin
      a_half <= bin[0];
      a_vote <= m_vote;
      a_slot <= m_slot;
    end
  end

  // register the read
  always @(posedge lane_clk) begin
    if (!rst_n) begin
      b_update <= 1'b0;
      b_clear <= 1'b0;
    end else begin
      b_update <= a_update;
      b_clear <= a_clear;
    end
  end

  always @(posedge lane_clk) begin
    if (a_update | a_clear)
      b_address <= a_address;
  end

  always @(posedge lane_clk) begin
    if (a_update) begin
      b_half <= a_half;
      b_vote <= a_vote;
      b_slot <= a_slot;
    end
  end

  // register the read data
  // A read one edge ahead of the previous slot's write to the same word
  // returns the old word, so flag it for the modify stage to take the
  // write data register instead.
  always @(posedge lane_clk) begin
    if (!rst_n) begin
      c_update <= 1'b0;
      c_clear <= 1'b0;
      c_bypass <= 1'b0;
    end else begin
      c_update <= b_update;
      c_clear <= b_clear;
      c_bypass <= b_update & d_write & (d_address == b_address) & (d_bank == b_bank);
    end
  end

  always @(posedge lane_clk) begin
    if (b_update | b_clear)
      c_address <= b_address;
  end

  always @(posedge lane_clk) begin
    if (b_update) begin
      read_data <= bank_word;
      c_half <= b_half;
      c_vote <= b_vote;
      c_slot <= b_slot;
    end
  end

  // modify the count
  assign c_byte = {c_half, c_slot[1:0]};
  assign source_word = c_bypass ? write_word : read_data;
  assign old_count = source_word[{c_byte, 3'b000} +: 8];
  assign at_limit = c_vote ? (old_count == 8'd255) : (old_count == 8'd0);
  assign stepped_count = c_vote ? old_count + 8'd1 : old_count - 8'd1;
  assign new_count = at_limit ? old_count : stepped_count;

  // merge the count into its word
  genvar byte_index;
  generate
    for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin : g_merge
      localparam [2:0] BYTE = byte_index;

      assign merged_word[8*byte_index+7:8*byte_index] = (c_byte == BYTE) ? new_count : source_word[8*byte_index+7:8*byte_index];
    end
  endgenerate

  // register the write
  always @(posedge lane_clk) begin
    if (!rst_n) begin
      d_write <= 1'b0;
      d_clear <= 1'b0;
      d_vote <= 1'b0;
    end else begin
      d_write <= c_update | c_clear;
      d_clear <= c_clear;
      d_vote <= c_update & c_vote;
    end
  end

  // Hold the write data between slots, since the next slot's bypass reads
  // it in the cycle after the write.
  always @(posedge lane_clk) begin
    if (c_clear) begin
      write_word <= 64'd0;
      d_address <= c_address;
    end else if (c_update) begin
      write_word <= merged_word;
      d_address <= c_address;
    end
  end

  always @(posedge lane_clk) begin
    if (c_update) begin
      d_slot <= c_slot;
      d_count <= new_count;
    end
  end

  // keep the lane peak, the lowest angle on a tie
  always @(posedge lane_clk) begin
    if (!rst_n)
      peak_valid <= 1'b0;
    else
      peak_valid <= d_vote & (d_slot == LAST_SLOT);
  end

  always @(posedge lane_clk) begin
    if (d_vote & (d_slot == 0 || d_count > peak_count)) begin
      peak_count <= d_count;
      peak_slot <= d_slot;
    end
  end

  // drive the count memories
  // Reads fall on odd edges and writes on even ones, so the write address
  // takes the port only in the cycle before its own edge.
  assign sram_address = d_write ? d_address : a_address;

  genvar bank;
  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
      localparam [BANK_BITS-1:0] INDEX = bank;
      wire bank_read;
      wire bank_write;

      assign bank_read = a_update & (a_bank == INDEX);
      assign bank_write = d_write & (d_clear | (d_bank == INDEX));

      ppht_sram_256x64 u_sram (
        .clk(clk),
        .test_enable(scan_en),
        .ce(bank_read | bank_write),
        .we(bank_write),
        .addr(sram_address),
        .wdata(write_word),
        .rdata(bank_rdata[bank])
      );
    end

    if (BANKS > 1) begin : g_read_select
      assign bank_word = bank_rdata[b_bank];
    end else begin : g_read_single
      assign bank_word = bank_rdata[0];
    end
  endgenerate
endmodule
