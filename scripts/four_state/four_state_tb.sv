// Four-state reset bench
`timescale 1ns/1ps
module four_state_tb;

  localparam real CLK_HALF = 0.357;
  localparam real REG_CLK_HALF = 2.0;
  localparam integer BEATS_MAX = 16384;
  localparam integer FRAME_CYCLES_MAX = 200000;
  localparam integer HANDSHAKE_CYCLES_MAX = 64;
  localparam [31:0] ID_VALUE = 32'h50504854;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  reg s_axis_tvalid = 1'b0;
  reg [63:0] s_axis_tdata = 64'd0;
  reg s_axis_tlast = 1'b0;
  reg s_axis_tuser = 1'b0;
  reg m_axis_tready = 1'b1;
  reg reg_req = 1'b0;
  reg reg_we = 1'b0;
  reg [11:0] reg_addr = 12'd0;
  reg [31:0] reg_wdata = 32'd0;
  reg scan_en = 1'b0;
  reg [11:0] scan_in = 12'd0;
  wire s_axis_tready;
  wire m_axis_tvalid;
  wire [63:0] m_axis_tdata;
  wire m_axis_tlast;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [11:0] scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(REG_CLK_HALF) reg_clk = ~reg_clk;

  keady_ppht dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // unknown-value bookkeeping
  bit checking = 1'b0;
  int unknown_count = 0;
  int sample_count = 0;
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("four_state: error at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void known(string name, logic [127:0] value);
    sample_count++;
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20)
        $display("four_state: unknown at %0.3f ns: %s", $realtime, name);
    end
  endfunction

  // check one accumulator partition's outputs
  function automatic void check_accum(string name, logic clk_out, logic rst_n_out, logic bc_out_valid,
                                      logic [1:0] bc_out_op, logic [8:0] bc_out_x, logic [8:0] bc_out_y,
                                      logic [3:0] pk_out_valid, logic [31:0] pk_out_count,
                                      logic [31:0] pk_out_angle, logic [1:0] acc_id_out, logic scan_en_out,
                                      logic [7:0] scan_out, logic [5:0] scan_fwd_out);
    known({name, ".clk_out"}, clk_out);
    known({name, ".rst_n_out"}, rst_n_out);
    known({name, ".bc_out_valid"}, bc_out_valid);
    if (bc_out_valid === 1'b1) begin
      known({name, ".bc_out_op"}, bc_out_op);
      known({name, ".bc_out_x"}, bc_out_x);
      known({name, ".bc_out_y"}, bc_out_y);
    end
    known({name, ".pk_out_valid"}, pk_out_valid);
    for (int channel = 0; channel < 4; channel++) begin
      if (pk_out_valid[channel] === 1'b1) begin
        known($sformatf("%s.pk_out_count[%0d]", name, channel), pk_out_count[8 * channel +: 8]);
        known($sformatf("%s.pk_out_angle[%0d]", name, channel), pk_out_angle[8 * channel +: 8]);
      end
    end
    known({name, ".acc_id_out"}, acc_id_out);
    known({name, ".scan_en_out"}, scan_en_out);
    known({name, ".scan_out"}, scan_out);
    known({name, ".scan_fwd_out"}, scan_fwd_out);
  endfunction

  // sample the clk-domain outputs in the middle of each cycle
  always @(negedge clk) begin
    if (checking) begin
      known("s_axis_tready", s_axis_tready);
      known("m_axis_tvalid", m_axis_tvalid);
      known("m_axis_tlast", m_axis_tlast);
      if (m_axis_tvalid === 1'b1)
        known("m_axis_tdata", m_axis_tdata);
      known("scan_out", scan_out);

      check_accum("u_accum0", dut.u_accum0.clk_out, dut.u_accum0.rst_n_out, dut.u_accum0.bc_out_valid,
                  dut.u_accum0.bc_out_op, dut.u_accum0.bc_out_x, dut.u_accum0.bc_out_y, dut.u_accum0.pk_out_valid,
                  dut.u_accum0.pk_out_count, dut.u_accum0.pk_out_angle, dut.u_accum0.acc_id_out,
                  dut.u_accum0.scan_en_out, dut.u_accum0.scan_out, dut.u_accum0.scan_fwd_out);
      check_accum("u_accum1", dut.u_accum1.clk_out, dut.u_accum1.rst_n_out, dut.u_accum1.bc_out_valid,
                  dut.u_accum1.bc_out_op, dut.u_accum1.bc_out_x, dut.u_accum1.bc_out_y, dut.u_accum1.pk_out_valid,
                  dut.u_accum1.pk_out_count, dut.u_accum1.pk_out_angle, dut.u_accum1.acc_id_out,
                  dut.u_accum1.scan_en_out, dut.u_accum1.scan_out, dut.u_accum1.scan_fwd_out);
      check_accum("u_accum2", dut.u_accum2.clk_out, dut.u_accum2.rst_n_out, dut.u_accum2.bc_out_valid,
                  dut.u_accum2.bc_out_op, dut.u_accum2.bc_out_x, dut.u_accum2.bc_out_y, dut.u_accum2.pk_out_valid,
                  dut.u_accum2.pk_out_count, dut.u_accum2.pk_out_angle, dut.u_accum2.acc_id_out,
                  dut.u_accum2.scan_en_out, dut.u_accum2.scan_out, dut.u_accum2.scan_fwd_out);
      check_accum("u_accum3", dut.u_accum3.clk_out, dut.u_accum3.rst_n_out, dut.u_accum3.bc_out_valid,
                  dut.u_accum3.bc_out_op, dut.u_accum3.bc_out_x, dut.u_accum3.bc_out_y, dut.u_accum3.pk_out_valid,
                  dut.u_accum3.pk_out_count, dut.u_accum3.pk_out_angle, dut.u_accum3.acc_id_out,
                  dut.u_accum3.scan_en_out, dut.u_accum3.scan_out, dut.u_accum3.scan_fwd_out);

      known("u_walker.pm_wr_ready", dut.u_walker.pm_wr_ready);
      known("u_walker.ps_rsp_valid", dut.u_walker.ps_rsp_valid);
      if (dut.u_walker.ps_rsp_valid === 1'b1)
        known("u_walker.ps_rsp_hit", dut.u_walker.ps_rsp_hit);
      known("u_walker.wk_busy", dut.u_walker.wk_busy);
      known("u_walker.uv_valid", dut.u_walker.uv_valid);
      if (dut.u_walker.uv_valid === 1'b1)
        known("u_walker.uv_x, uv_y", {dut.u_walker.uv_x, dut.u_walker.uv_y});
      known("u_walker.sg_valid", dut.u_walker.sg_valid);
      if (dut.u_walker.sg_valid === 1'b1)
        known("u_walker.sg_x0 to sg_length", {dut.u_walker.sg_x0, dut.u_walker.sg_y0, dut.u_walker.sg_x1,
                                               dut.u_walker.sg_y1, dut.u_walker.sg_angle, dut.u_walker.sg_length});
      known("u_walker.scan_out", dut.u_walker.scan_out);
    end
  end

  // sample the register port in the middle of each reg_clk cycle
  always @(negedge reg_clk) begin
    if (checking) begin
      known("reg_ack", reg_ack);
      if (reg_ack === 1'b1)
        known("reg_rdata", reg_rdata);
    end
  end

  // One four-phase access. Inputs change just after a rising reg_clk edge.
  task automatic register_access(input bit write, input [11:0] address, input [31:0] data, output [31:0] read_data);
    int cycles;
    @(posedge reg_clk);
    #0.1;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < HANDSHAKE_CYCLES_MAX) begin
      @(posedge reg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for address %h", address));
    read_data = reg_rdata;
    #0.1;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < HANDSHAKE_CYCLES_MAX) begin
      @(posedge reg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stays high after address %h", address));
  endtask

  // frame from a case file
  logic [65:0] beats [0:BEATS_MAX];
  string case_name;
  int beat_total;
  int output_beats = 0;
  bit end_of_frame = 1'b0;

  // Ready is held high, so a beat seen valid in mid-cycle leaves at the next rising edge.
  always @(negedge clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      output_beats++;
      if (m_axis_tlast === 1'b1)
        end_of_frame = 1'b1;
    end
  end

  initial begin
    logic [31:0] value;
    int cycles;
    int beat;
    logic ready;

    if (!$value$plusargs("case=%s", case_name))
      $fatal(1, "four_state: give +case=PATH without .in.hex");
    $readmemh({case_name, ".in.hex"}, beats);
    beat_total = beats[0];
    if ($isunknown(beats[0]) || beat_total < 1 || beat_total > BEATS_MAX)
      $fatal(1, "four_state: %s.in.hex has no beat count", case_name);

    // apply both resets with the clocks running
    $display("four_state: resets asserted");
    repeat (8) @(posedge reg_clk);

    // release them apart and off the clock edges
    #($urandom_range(900, 100) / 1000.0);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #($urandom_range(600, 50) / 1000.0);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("four_state: resets released at %0.3f ns, checking from here", $realtime);

    // wait for the reset hold to end
    cycles = 0;
    while (s_axis_tready !== 1'b1 && cycles < 100) begin
      @(posedge clk);
      cycles++;
    end
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready never rose after reset");

    // write a register and read two back
    register_access(1'b1, 12'h010, 32'd20, value);
    register_access(1'b0, 12'h000, 32'd0, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID read %h", value));
    register_access(1'b0, 12'h010, 32'd0, value);
    if (value !== 32'd20)
      fail($sformatf("THRESHOLD read %h after writing 20", value));
    $display("four_state: register write and reads done at %0.3f ns", $realtime);

    // send the frame
    @(posedge clk);
    #0.1;
    for (beat = 1; beat <= beat_total; beat++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tuser = beats[beat][65];
      s_axis_tlast = beats[beat][64];
      s_axis_tdata = beats[beat][63:0];
      cycles = 0;
      do begin
        @(negedge clk);
        ready = s_axis_tready;
        @(posedge clk);
        cycles++;
      end while (ready !== 1'b1 && cycles < FRAME_CYCLES_MAX);
      if (ready !== 1'b1) begin
        fail($sformatf("input beat %0d was never taken", beat));
        break;
      end
      #0.1;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    $display("four_state: %0d input beats sent at %0.3f ns", beat_total, $realtime);

    // wait for the end-of-frame beat
    cycles = 0;
    while (!end_of_frame && cycles < FRAME_CYCLES_MAX) begin
      @(posedge clk);
      cycles++;
    end
    if (!end_of_frame)
      fail("no end-of-frame beat");
    else
      $display("four_state: end-of-frame beat after %0d output beats at %0.3f ns", output_beats, $realtime);

    repeat (16) @(posedge clk);
    $display("four_state: %0d samples, %0d unknown", sample_count, unknown_count);
    if (unknown_count == 0 && failures == 0)
      $display("four_state: PASS");
    else
      $display("four_state: FAIL");
    $finish;
  end
endmodule
