// Activity dump of one workload window for the idle power check
`timescale 1ns / 1ps

module power_window (
  input logic   core_clk,
  input logic   m2s_valid,
  input logic   m2s_ready,
  input longint core_cycle,
  input longint burst_first
);

  // The full-load window opens this many cycles into the hit burst, so the
  // lookup pipeline and the near tier are already busy.
  localparam int SETTLE_CYCLES = 64;

  longint burst_seen_cycles = -1;
  longint full_start_ns = -1;

  always @(posedge core_clk)
    if (full_start_ns < 0 && burst_first >= 0) begin
      burst_seen_cycles++;
      if (burst_seen_cycles == SETTLE_CYCLES) begin
        full_start_ns = longint'($realtime);
        $display("POWER full_start_ns %0d", full_start_ns);
      end
    end

  // window figures
  bit     dumping = 0;
  longint window_cycles = 0;
  longint window_accepts = 0;

  always @(posedge core_clk)
    if (dumping) begin
      window_cycles++;
      if (m2s_valid && m2s_ready)
        window_accepts++;
    end

  // figures of an earlier run without a dump
  function automatic longint figure_of(string path, string name);
    string line;
    string source;
    string key;
    longint value;
    int handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "power window: cannot read %s", path);
    while ($fgets(line, handle) != 0) begin
      if ($sscanf(line, "%s %s %d", source, key, value) == 3 && key == name) begin
        $fclose(handle);
        return value;
      end
    end
    $fclose(handle);
    $fatal(1, "power window: no %s line in %s", name, path);
    return -1;
  endfunction

  initial begin
    string window;
    string figures;
    string vcd;
    longint idle_start_ns;
    longint idle_end_ns;
    longint start_ns;
    longint length_ns;
    longint start_cycle;

    if ($value$plusargs("power_window=%s", window)) begin
      if (!$value$plusargs("power_figures=%s", figures) || !$value$plusargs("power_vcd=%s", vcd))
        $fatal(1, "power window: +power_figures=LOG and +power_vcd=FILE are needed");
      idle_start_ns = figure_of(figures, "idle_start_ns");
      idle_end_ns = figure_of(figures, "idle_end_ns");
      length_ns = idle_end_ns - idle_start_ns;
      if (length_ns <= 0)
        $fatal(1, "power window: idle window %0d to %0d ns is empty", idle_start_ns, idle_end_ns);
      if (window == "idle")
        start_ns = idle_start_ns;
      else if (window == "full")
        start_ns = figure_of(figures, "full_start_ns");
      else
        $fatal(1, "power window: unknown window %s", window);

      // $dumpoff has no effect in Verilator 5.046, so a dump run ends with
      // its window. The bench itself is checked by the run without a dump.
      #(start_ns);
      $dumpfile(vcd);
      $dumpvars(0, lugano_mig_tb.dut);
      dumping = 1;
      start_cycle = core_cycle;
      #(length_ns);
      $dumpflush;
      $display("POWER window %s start_ns %0d end_ns %0d start_cycle %0d end_cycle %0d cycles %0d accepts %0d",
               window, start_ns, start_ns + length_ns, start_cycle, core_cycle, window_cycles, window_accepts);
      $finish;
    end
  end

endmodule

bind lugano_mig_tb power_window u_power_window (
  .core_clk    (core_clk),
  .m2s_valid   (m2s_valid),
  .m2s_ready   (m2s_ready),
  .core_cycle  (core_cycle),
  .burst_first (burst_first)
);
