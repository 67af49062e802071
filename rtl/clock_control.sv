// Clock roots, regional gates, wake logic and reset synchronizers.
// Both clocks pass a scan mux at their root. The muxed core clock feeds four regional gates
// and the ungated always-on branch. The four gates share one enable register, so every
// transfer between two regions falls on an edge that both of them see. The enable opens on
// any region's pending work, stays open 16 cycles after the last of it, and is forced open
// while the core reset is active.
module clock_control (
  input  logic core_clk,
  input  logic far_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic core_rst_n,
  input  logic far_rst_n,

  input  logic host_busy,
  input  logic dir_busy,
  input  logic dir_to_host,
  input  logic slot_busy,
  input  logic mover_busy,
  input  logic m2s_valid,
  input  logic far_draining,

  output logic clk_aon,
  output logic clk_host,
  output logic clk_dir,
  output logic clk_slot,
  output logic clk_mover,
  output logic clk_far,

  output logic core_rst_async_n,
  output logic core_rst_n_q,
  output logic far_rst_async_n,
  output logic far_rst_n_q,
  output logic far_in_reset_sync,
  output logic far_draining_sync,

  output logic en_host_q,
  output logic en_dir_q
);

  logic clk_core_root;
  logic en_core_q;

  // scan muxes
  clock_mux u_core_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_core_root)
  );

  clock_mux u_far_mux (
    .func_clk  (far_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_far)
  );

  assign clk_aon = clk_core_root;

  // resets
  // scan_mode does not bypass either synchronizer, so the testbench holds
  // both reset ports inactive while it shifts.
  reset_sync u_core_reset_sync (
    .clk       (clk_core_root),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_async_n)
  );

  reset_sync u_far_reset_sync (
    .clk       (clk_far),
    .rst_in_n  (far_rst_n),
    .rst_out_n (far_rst_async_n)
  );

  always_ff @(posedge clk_aon) begin
    core_rst_n_q <= core_rst_async_n;
  end

  always_ff @(posedge clk_far) begin
    far_rst_n_q <= far_rst_async_n;
  end

  // far status into the core domain
  logic far_rst_seen_n;

  sync_bit u_far_reset_status (
    .clk (clk_aon),
    .d   (far_rst_n_q),
    .q   (far_rst_seen_n)
  );

  assign far_in_reset_sync = !far_rst_seen_n;

  sync_bit u_far_draining_status (
    .clk (clk_aon),
    .d   (far_draining),
    .q   (far_draining_sync)
  );

  // wake term
  logic m2s_wake_q;
  logic wake_core;

  always_ff @(posedge clk_aon) begin
    if (!core_rst_n_q) begin
      m2s_wake_q <= 1'b0;
    end else begin
      m2s_wake_q <= m2s_valid;
    end
  end

  // A far reset wakes the regions too, because the core halves of the async
  // FIFOs sit in the mover region and must see it.
  assign wake_core = m2s_wake_q || host_busy || dir_busy || dir_to_host || slot_busy || mover_busy
                     || far_in_reset_sync;

  // enable and hold counter
  logic [3:0] hold_q;
  logic       in_reset;

  // The synchronizer output opens the gates one edge before the registered reset does.
  assign in_reset = !core_rst_async_n;

  always_ff @(posedge clk_aon) begin
    if (!core_rst_n_q) begin
      en_core_q <= 1'b1;
      hold_q <= 4'd0;
    end else begin
      en_core_q <= in_reset || wake_core || (hold_q != 4'd0);
      hold_q <= wake_core ? 4'd15 : hold_q - 4'(hold_q != 4'd0);
    end
  end

  assign en_host_q = en_core_q;
  assign en_dir_q = en_core_q;

  // regional gates
  clock_gate u_host_gate (
    .clk         (clk_core_root),
    .enable      (en_core_q),
    .test_enable (scan_en),
    .gated_clk   (clk_host)
  );

  clock_gate u_dir_gate (
    .clk         (clk_core_root),
    .enable      (en_core_q),
    .test_enable (scan_en),
    .gated_clk   (clk_dir)
  );

  clock_gate u_slot_gate (
    .clk         (clk_core_root),
    .enable      (en_core_q),
    .test_enable (scan_en),
    .gated_clk   (clk_slot)
  );

  clock_gate u_mover_gate (
    .clk         (clk_core_root),
    .enable      (en_core_q),
    .test_enable (scan_en),
    .gated_clk   (clk_mover)
  );

endmodule
