// Four-state check of the lugano_mig netlist after reset
`timescale 1ns / 1ps

module four_state_tb;

  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 420;

  logic core_clk = 1'b0;
  logic far_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic far_rst_n = 1'b0;

  logic         m2s_valid = 1'b0;
  wire          m2s_ready;
  logic [2:0]   m2s_opcode = '0;
  logic [15:0]  m2s_tag = '0;
  logic [33:0]  m2s_addr = '0;
  wire          s2m_valid;
  wire  [1:0]   s2m_opcode;
  wire  [15:0]  s2m_tag;
  wire  [511:0] s2m_data;
  wire          near_req_valid;
  wire          near_req_write;
  wire  [29:0]  near_req_addr;
  wire  [15:0]  near_req_tag;
  wire          near_rsp_ready;
  wire          far_req_valid;
  wire          far_req_write;
  wire  [33:0]  far_req_addr;
  wire  [4:0]   far_req_tag;
  wire          far_req_last;
  logic         far_rsp_valid = 1'b0;
  logic [4:0]   far_rsp_tag = '0;
  logic         far_rsp_last = 1'b0;
  logic [255:0] far_rsp_data = '0;

  // functional mode, every ready high, other inputs low
  lugano_mig dut (
    .core_clk         (core_clk),
    .far_clk          (far_clk),
    .scan_clk         (1'b0),
    .core_rst_n       (core_rst_n),
    .far_rst_n        (far_rst_n),
    .m2s_valid        (m2s_valid),
    .m2s_ready        (m2s_ready),
    .m2s_opcode       (m2s_opcode),
    .m2s_tag          (m2s_tag),
    .m2s_addr         (m2s_addr),
    .m2s_byte_en      (64'd0),
    .m2s_data         (512'd0),
    .s2m_valid        (s2m_valid),
    .s2m_ready        (1'b1),
    .s2m_opcode       (s2m_opcode),
    .s2m_tag          (s2m_tag),
    .s2m_data         (s2m_data),
    .near_req_valid   (near_req_valid),
    .near_req_ready   (1'b1),
    .near_req_write   (near_req_write),
    .near_req_addr    (near_req_addr),
    .near_req_tag     (near_req_tag),
    .near_req_byte_en (),
    .near_req_data    (),
    .near_rsp_valid   (1'b0),
    .near_rsp_ready   (near_rsp_ready),
    .near_rsp_tag     (16'd0),
    .near_rsp_data    (512'd0),
    .far_req_valid    (far_req_valid),
    .far_req_ready    (1'b1),
    .far_req_write    (far_req_write),
    .far_req_addr     (far_req_addr),
    .far_req_tag      (far_req_tag),
    .far_req_last     (far_req_last),
    .far_req_byte_en  (),
    .far_req_data     (),
    .far_rsp_valid    (far_rsp_valid),
    .far_rsp_tag      (far_rsp_tag),
    .far_rsp_last     (far_rsp_last),
    .far_rsp_data     (far_rsp_data),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (32'd0),
    .scan_out         ()
  );

  // 1 GHz and 800 MHz, offset so that the edges never meet
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.13;
    forever #0.625 far_clk = ~far_clk;
  end

  // Model check
  // The result means nothing if the cell models resolve X, so an inverter
  // must pass it and a flop that was never clocked must hold it.
  wire probe_inverter;
  wire probe_flop;
  wire probe_gate;

  INVx1_ASAP7_75t_L u_probe_inverter (.A(1'bx), .Y(probe_inverter));
  SDFHx1_ASAP7_75t_L u_probe_flop (.CLK(1'b0), .D(1'b0), .SE(1'b0), .SI(1'b0), .QN(probe_flop));
  ICGx1_ASAP7_75t_L u_probe_gate (.CLK(1'b1), .ENA(1'b0), .SE(1'b0), .GCLK(probe_gate));

  initial begin
    #0.1;
    if (probe_inverter !== 1'bx || probe_flop !== 1'bx || probe_gate !== 1'bx) begin
      $fatal(1, "four state: FAIL, cell models are not four-state (inverter %b, flop %b, clock gate %b)",
        probe_inverter, probe_flop, probe_gate);
    end
  end

  // Unknown outputs
  // Every bad signal is counted, and the first one seen is reported.
  localparam int SIGNALS = 14;
  string signal_names [SIGNALS] = '{
    "m2s_ready", "s2m_valid", "s2m_opcode", "s2m_tag",
    "near_req_valid", "near_req_write", "near_req_addr", "near_req_tag", "near_rsp_ready",
    "far_req_valid", "far_req_write", "far_req_last", "far_req_addr", "far_req_tag"
  };

  bit      core_checking = 1'b0;
  bit      far_checking = 1'b0;
  int      first_signal = -1;
  string   first_value;
  realtime first_time;
  realtime reset_end;
  int      bad_count [SIGNALS];

  initial begin
    foreach (bad_count[index]) begin
      bad_count[index] = 0;
    end
  end

  task automatic judge(input int index, input logic [63:0] value, input int width);
    logic [63:0] mask;
    string text;
    mask = (64'd1 << width) - 64'd1;
    if ($isunknown(value & mask)) begin
      bad_count[index] += 1;
      if (first_signal < 0) begin
        first_signal = index;
        text = $sformatf("%b", value);
        first_value = text.substr(64 - width, 63);
        first_time = $realtime;
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (core_checking) begin
      judge(0, m2s_ready, 1);
      judge(1, s2m_valid, 1);
      judge(2, s2m_opcode, 2);
      if (s2m_valid === 1'b1) begin
        judge(3, s2m_tag, 16);
      end
      judge(4, near_req_valid, 1);
      judge(5, near_req_write, 1);
      if (near_req_valid === 1'b1) begin
        judge(6, near_req_addr, 30);
        judge(7, near_req_tag, 16);
      end
      judge(8, near_rsp_ready, 1);
    end
  end

  always @(posedge far_clk) begin
    if (far_checking) begin
      judge(9, far_req_valid, 1);
      judge(10, far_req_write, 1);
      judge(11, far_req_last, 1);
      if (far_req_valid === 1'b1) begin
        judge(12, far_req_addr, 34);
        judge(13, far_req_tag, 5);
      end
    end
  end

  // Far tier
  // Answers each far read with two beats whose data carry the tag.
  logic [4:0] far_read_tag;
  bit         far_read_seen = 1'b0;

  always @(posedge far_clk) begin
    if (far_rst_n && far_req_valid === 1'b1 && far_req_write === 1'b0 && !far_read_seen) begin
      far_read_tag <= far_req_tag;
      far_read_seen <= 1'b1;
    end
  end

  function automatic logic [255:0] far_beat(input logic [4:0] tag, input bit beat);
    return {8{24'hFA5EED, 2'b00, tag, beat}};
  endfunction

  initial begin
    wait (far_read_seen);
    @(negedge far_clk);
    far_rsp_valid = 1'b1;
    far_rsp_tag = far_read_tag;
    far_rsp_last = 1'b0;
    far_rsp_data = far_beat(far_read_tag, 1'b0);
    @(negedge far_clk);
    far_rsp_last = 1'b1;
    far_rsp_data = far_beat(far_read_tag, 1'b1);
    @(negedge far_clk);
    far_rsp_valid = 1'b0;
    far_rsp_last = 1'b0;
  end

  // Host messages
  // A CfgRd and then a MemRd of an unmapped line, which the far tier serves.
  // The CfgRd is offered as soon as the reset ends, and its valid wakes the
  // host region, which keeps m2s_ready low while it sleeps.
  string transfer_error = "";
  bit    cfg_answered = 1'b0;
  bit    read_answered = 1'b0;

  task automatic send(input logic [2:0] opcode, input logic [15:0] tag, input logic [33:0] addr);
    @(negedge core_clk);
    m2s_valid = 1'b1;
    m2s_opcode = opcode;
    m2s_tag = tag;
    m2s_addr = addr;
    @(posedge core_clk);
    while (m2s_ready !== 1'b1) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    m2s_valid = 1'b0;
  endtask

  always @(posedge core_clk) begin
    if (core_checking && s2m_valid === 1'b1) begin
      if (s2m_tag === 16'h00C1 && s2m_opcode === 2'd2) begin
        cfg_answered = 1'b1;
      end else if (s2m_tag === 16'h00A5 && s2m_opcode === 2'd0) begin
        if (s2m_data !== {far_beat(far_read_tag, 1'b1), far_beat(far_read_tag, 1'b0)}) begin
          transfer_error = "MemData does not carry the far tier's line";
        end
        read_answered = 1'b1;
      end else if (transfer_error == "") begin
        transfer_error = $sformatf("unexpected S2M opcode %b tag %h", s2m_opcode, s2m_tag);
      end
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge far_clk);
    far_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reset_end = $realtime;
    core_checking = 1'b1;
    @(negedge far_clk);
    far_checking = 1'b1;
  end

  initial begin
    wait (core_checking);
    send(3'd2, 16'h00C1, 34'd0);
    send(3'd0, 16'h00A5, 34'h0_1234_5678);
  end

  // verdict
  initial begin
    wait (core_checking);
    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("four state: CfgRd answered %0d, MemRd answered %0d %s", cfg_answered, read_answered, transfer_error);
    foreach (bad_count[index]) begin
      if (bad_count[index] > 0) begin
        $display("four state: %s unknown at %0d checked edges", signal_names[index], bad_count[index]);
      end
    end
    if (first_signal >= 0) begin
      $fatal(1, "four state: FAIL, %s = %s at %0.3f ns, %0.3f ns after the core reset ended",
        signal_names[first_signal], first_value, first_time, first_time - reset_end);
    end
    if (!cfg_answered || !read_answered || transfer_error != "") begin
      $fatal(1, "four state: FAIL, a host message was not answered as expected");
    end
    $display("four state: PASS, no unknown control output in %0d core cycles after reset", RUN_CYCLES);
    $finish;
  end

endmodule
