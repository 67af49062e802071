// Shift test of every scan chain in a placed netlist of lugano_mig
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int MAX_SHIFTS = 8192;

  logic        scan_clk = 1'b0;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;

  // shift mode, functional clocks idle, resets inactive
  lugano_mig dut (
    .core_clk       (1'b0),
    .far_clk        (1'b0),
    .scan_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .far_rst_n      (1'b1),
    .m2s_valid      (1'b0),
    .m2s_ready      (),
    .m2s_opcode     ('0),
    .m2s_tag        ('0),
    .m2s_addr       ('0),
    .m2s_byte_en    ('0),
    .m2s_data       ('0),
    .s2m_valid      (),
    .s2m_ready      (1'b0),
    .s2m_opcode     (),
    .s2m_tag        (),
    .s2m_data       (),
    .near_req_valid (),
    .near_req_ready (1'b0),
    .near_req_write (),
    .near_req_addr  (),
    .near_req_tag   (),
    .near_req_byte_en (),
    .near_req_data  (),
    .near_rsp_valid (1'b0),
    .near_rsp_ready (),
    .near_rsp_tag   ('0),
    .near_rsp_data  ('0),
    .far_req_valid  (),
    .far_req_ready  (1'b0),
    .far_req_write  (),
    .far_req_addr   (),
    .far_req_tag    (),
    .far_req_last   (),
    .far_req_byte_en (),
    .far_req_data   (),
    .far_rsp_valid  (1'b0),
    .far_rsp_tag    ('0),
    .far_rsp_last   (1'b0),
    .far_rsp_data   ('0),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #5 scan_clk = ~scan_clk;

  int    length [CHAINS];
  string clock_name [CHAINS];
  bit    sent [CHAINS][MAX_SHIFTS];
  int    compared [CHAINS];
  int    errors [CHAINS];
  int    first_error [CHAINS];

  // chain lengths from the stitch report
  task automatic read_chains();
    string path;
    string line;
    string clock;
    int handle;
    int index;
    int flops;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no chain report given (+chains=FILE)");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "scan shift: cannot read %s", path);
    end
    while ($fgets(line, handle) != 0) begin
      if ($sscanf(line, "%d %s %d", index, clock, flops) == 3 && index >= 0 && index < CHAINS) begin
        length[index] = flops;
        clock_name[index] = clock;
      end
    end
    $fclose(handle);
  endtask

  initial begin
    logic [30:0] lfsr [CHAINS];
    int longest;
    int shifts;
    int failed;
    logic expected;

    foreach (length[chain]) begin
      length[chain] = 0;
      clock_name[chain] = "none";
      compared[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
      lfsr[chain] = 31'h2545f491 ^ 31'(chain * 7919 + 1);
    end
    read_chains();

    longest = 0;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    shifts = 2 * longest + 16;
    if (shifts > MAX_SHIFTS) begin
      $fatal(1, "scan shift: a chain of %0d flops is longer than this bench allows", longest);
    end

    // Each flop inverts (SDFH has only QN), so a chain of odd length returns
    // its input inverted. Outputs are sampled in the low phase, just before
    // the next bit is applied.
    for (int shift = 0; shift < shifts; shift++) begin
      foreach (length[chain]) begin
        if (length[chain] > 0 && shift >= length[chain]) begin
          expected = sent[chain][shift - length[chain]] ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = shift;
            end
            errors[chain]++;
          end
        end
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        sent[chain][shift] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      @(posedge scan_clk);
      @(negedge scan_clk);
    end

    // results
    failed = 0;
    foreach (length[chain]) begin
      if (length[chain] == 0) begin
        failed++;
        $display("chain %2d  missing from the chain report", chain);
      end else if (errors[chain] != 0) begin
        failed++;
        $display("chain %2d  %-8s  %0d flops  FAIL  %0d of %0d bits wrong, first at shift %0d",
                 chain, clock_name[chain], length[chain], errors[chain], compared[chain], first_error[chain]);
      end else begin
        $display("chain %2d  %-8s  %0d flops  pass  %0d bits", chain, clock_name[chain], length[chain], compared[chain]);
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan shift: FAIL, %0d of %0d chains do not shift", failed, CHAINS);
    end
    $display("scan shift: PASS, %0d chains in %0d shifts", CHAINS, shifts);
    $finish;
  end

endmodule
