// Pixel map port controller
module ppht_walker_port (
  input wire clk,
  input wire rst_n,
  input wire scan_en,

  input wire pm_wr_valid,
  output reg pm_wr_ready,
  input wire [11:0] pm_wr_addr,
  input wire [127:0] pm_wr_data,

  input wire ps_req_valid,
  input wire ps_req_op,
  input wire [8:0] ps_req_x,
  input wire [8:0] ps_req_y,
  output reg ps_rsp_valid,
  output reg ps_rsp_hit,

  input wire walk_req_valid,
  input wire walk_req_clear,
  input wire [11:0] walk_req_addr,
  input wire [5:0] walk_req_index,
  output wire walk_req_accept,

  output wire walk_rsp_read,
  output wire walk_rsp_clear,
  output wire [63:0] walk_rsp_nonzero,
  output wire [1:0] walk_rsp_state,
  output wire [11:0] walk_rsp_addr,
  output wire [5:0] walk_rsp_index
);

  // register the dispatcher request
  reg ps_valid_q;
  reg ps_op_q;
  reg [8:0] ps_x_q;
  reg [8:0] ps_y_q;

  always @(posedge clk) begin
    if (!rst_n)
      ps_valid_q <= 1'b0;
    else
      ps_valid_q <= ps_req_valid;
  end

  always @(posedge clk) begin
    ps_op_q <= ps_req_op;
    ps_x_q <= ps_req_x;
    ps_y_q <= ps_req_y;
  end

  // A request that finds the slot taken waits one cycle here. Requests at
  // least two cycles apart never need a second entry.
  reg hold_valid;
  reg hold_op;
  reg [11:0] hold_addr;
  reg [5:0] hold_index;

  wire ps_pending = hold_valid | ps_valid_q;
  wire ps_op = hold_valid ? hold_op : ps_op_q;
  wire [11:0] ps_addr = hold_valid ? hold_addr : {ps_y_q, ps_x_q[8:6]};
  wire [5:0] ps_index = hold_valid ? hold_index : ps_x_q[5:0];

  // register the loader beat
  reg load_valid_q;
  reg load_ready_d;
  reg load_held;
  reg [11:0] load_addr_q;
  reg [127:0] load_data_q;

  wire load_new = load_valid_q & load_ready_d;
  wire load_avail = load_new | load_held;

  // Operations issue at most every second cycle, which leaves the write of a
  // read-modify-write a free SRAM edge within two cycles.
  reg issued_q;

  wire slot_free = !issued_q;
  wire issue_ps = slot_free & ps_pending;
  wire issue_walk = slot_free & !ps_pending & walk_req_valid;
  wire issue_load = slot_free & !ps_pending & !walk_req_valid & load_avail;
  wire issue_any = issue_ps | issue_walk | issue_load;
  wire read_now = issue_ps | issue_walk;

  assign walk_req_accept = issue_walk;

  // update the dispatcher hold register
  wire hold_keep = hold_valid & !issue_ps;

  always @(posedge clk) begin
    if (!rst_n)
      hold_valid <= 1'b0;
    else
      hold_valid <= hold_keep | (ps_valid_q & (hold_valid | !issue_ps));
  end

  always @(posedge clk) begin
    if (!hold_keep) begin
      hold_op <= ps_op_q;
      hold_addr <= {ps_y_q, ps_x_q[8:6]};
      hold_index <= ps_x_q[5:0];
    end
  end

  // Ready is never high in two cycles running. The beat taken at one edge is
  // then seen before ready can rise again.
  wire load_stays = load_avail & !issue_load;

  always @(posedge clk) begin
    if (!rst_n) begin
      load_valid_q <= 1'b0;
      load_ready_d <= 1'b0;
      load_held <= 1'b0;
      pm_wr_ready <= 1'b0;
    end else begin
      load_valid_q <= pm_wr_valid;
      load_ready_d <= pm_wr_ready;
      load_held <= load_stays;
      pm_wr_ready <= !pm_wr_ready & !load_stays;
    end
  end

  // capture loader beats
  wire load_clock;

  ppht_clock_gate u_load_gate (
    .clk(clk),
    .enable(pm_wr_ready),
    .test_enable(scan_en),
    .gated_clk(load_clock)
  );

  always @(posedge load_clock) begin
    load_addr_q <= pm_wr_addr;
    load_data_q <= pm_wr_data;
  end

  // register the issued operation
  reg stage_valid;
  reg modify_valid;
  reg op_write;
  reg op_set;
  reg op_restore;
  reg op_read;
  reg op_clear;
  reg [11:0] op_addr;
  reg [5:0] op_index;
  reg [11:0] read_select;

  wire [11:0] read_addr = issue_ps ? ps_addr : walk_req_addr;
  wire [11:0] read_decode = 12'd1 << read_addr[11:8];

  always @(posedge clk) begin
    if (!rst_n) begin
      issued_q <= 1'b0;
      stage_valid <= 1'b0;
      modify_valid <= 1'b0;
      read_select <= 12'd0;
    end else begin
      issued_q <= issue_any;
      stage_valid <= issue_any;
      modify_valid <= stage_valid & !op_write;
      read_select <= read_now ? read_decode : 12'd0;
    end
  end

  always @(posedge clk) begin
    if (issue_any) begin
      op_write <= issue_load;
      op_set <= issue_ps & !ps_op;
      op_restore <= issue_ps & ps_op;
      op_read <= issue_walk & !walk_req_clear;
      op_clear <= issue_walk & walk_req_clear;
    end
  end

  always @(posedge clk) begin
    if (issue_ps) begin
      op_addr <= ps_addr;
      op_index <= ps_index;
    end else if (issue_walk) begin
      op_addr <= walk_req_addr;
      op_index <= walk_req_index;
    end else if (issue_load) begin
      op_addr <= load_addr_q;
    end
  end

  // hold the last write
  reg last_valid;
  reg [11:0] last_addr;
  reg [127:0] write_data;
  reg write_pending;

  wire write_now = write_pending & !read_now;
  wire [11:0] write_decode = 12'd1 << last_addr[11:8];

  // connect the pixel map SRAMs
  wire [11:0] sram_ce = ({12{read_now}} & read_decode) | ({12{write_now}} & write_decode);
  wire [11:0] sram_we = {12{write_now}} & write_decode;
  wire [7:0] sram_addr = read_now ? read_addr[7:0] : last_addr[7:0];
  wire [127:0] sram_rdata [0:11];

  genvar bank;
  generate
    for (bank = 0; bank < 12; bank = bank + 1) begin : g_bank
      ppht_sram_256x128 u_sram (
        .clk(clk),
        .test_enable(scan_en),
        .ce(sram_ce[bank]),
        .we(sram_we[bank]),
        .addr(sram_addr),
        .wdata(write_data),
        .rdata(sram_rdata[bank])
      );
    end
  endgenerate

  // register each group of four SRAMs
  wire [2:0] group_read;
  wire [2:0] group_clock;
  wire [127:0] group_word [0:2];
  wire [127:0] group_q [0:2];
  reg [2:0] group_select;

  genvar group;
  generate
    for (group = 0; group < 3; group = group + 1) begin : g_group
      assign group_read[group] = |read_select[4 * group + 3:4 * group];

      assign group_word[group] = ({128{read_select[4 * group]}} & sram_rdata[4 * group])
                               | ({128{read_select[4 * group + 1]}} & sram_rdata[4 * group + 1])
                               | ({128{read_select[4 * group + 2]}} & sram_rdata[4 * group + 2])
                               | ({128{read_select[4 * group + 3]}} & sram_rdata[4 * group + 3]);

      ppht_clock_gate u_group_gate (
        .clk(clk),
        .enable(group_read[group]),
        .test_enable(scan_en),
        .gated_clk(group_clock[group])
      );

      reg [127:0] word_q;

      always @(posedge group_clock[group]) begin
        word_q <= group_word[group];
      end

      assign group_q[group] = word_q;
    end
  endgenerate

  // A read can reach the SRAM before the write of the operation ahead of it.
  // A word that matches the last write is therefore taken from the write
  // register.
  reg forward_q;

  wire forward = last_valid & (last_addr == op_addr);

  always @(posedge clk) begin
    if (!rst_n) begin
      group_select <= 3'd0;
      forward_q <= 1'b0;
    end else begin
      group_select <= forward ? 3'd0 : group_read;
      forward_q <= forward;
    end
  end

  // pick the word from one group register or from the pending write
  wire [127:0] word = ({128{forward_q}} & write_data)
                    | ({128{group_select[0]}} & group_q[0])
                    | ({128{group_select[1]}} & group_q[1])
                    | ({128{group_select[2]}} & group_q[2]);

  // split the word into pixel bit planes
  wire [63:0] low;
  wire [63:0] high;

  genvar pixel;
  generate
    for (pixel = 0; pixel < 64; pixel = pixel + 1) begin : g_split
      assign low[pixel] = word[2 * pixel];
      assign high[pixel] = word[2 * pixel + 1];
    end
  endgenerate

  // modify the addressed pixel
  wire [63:0] pixel_select = 64'd1 << op_index;
  wire [63:0] set_change = {64{op_set}} & pixel_select & low & ~high;
  wire [63:0] restore_change = {64{op_restore}} & pixel_select & high & ~low;
  wire [63:0] clear_change = {64{op_clear}} & pixel_select;
  wire [63:0] new_low = (low & ~set_change & ~clear_change) | restore_change;
  wire [63:0] new_high = (high & ~restore_change & ~clear_change) | set_change;
  wire [127:0] new_word;

  generate
    for (pixel = 0; pixel < 64; pixel = pixel + 1) begin : g_join
      assign new_word[2 * pixel] = new_low[pixel];
      assign new_word[2 * pixel + 1] = new_high[pixel];
    end
  endgenerate

  wire old_low = |(pixel_select & low);
  wire old_high = |(pixel_select & high);
  wire state_hit = (op_set & old_low & !old_high) | (op_restore & old_high & !old_low);

  // load the write register
  wire write_load_rmw = modify_valid & !op_read;
  wire write_load_beat = stage_valid & op_write;
  wire write_load = write_load_rmw | write_load_beat;
  wire write_clock;

  ppht_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_load),
    .test_enable(scan_en),
    .gated_clk(write_clock)
  );

  always @(posedge write_clock) begin
    write_data <= op_write ? load_data_q : new_word;
  end

  always @(posedge clk) begin
    if (write_load)
      last_addr <= op_addr;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      last_valid <= last_valid | write_load;
      write_pending <= write_load | (write_pending & !write_now);
    end
  end

  // register the dispatcher response
  always @(posedge clk) begin
    if (!rst_n) begin
      ps_rsp_valid <= 1'b0;
      ps_rsp_hit <= 1'b0;
    end else begin
      ps_rsp_valid <= modify_valid & (op_set | op_restore);
      ps_rsp_hit <= modify_valid & state_hit;
    end
  end

  // return the walker response
  assign walk_rsp_read = modify_valid & op_read;
  assign walk_rsp_clear = modify_valid & op_clear;
  assign walk_rsp_nonzero = low ^ high;
  assign walk_rsp_state = {old_high, old_low};
  assign walk_rsp_addr = op_addr;
  assign walk_rsp_index = op_index;
endmodule
