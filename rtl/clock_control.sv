// Clock roots, regional gates, wake logic and reset synchronizers.
// Both clocks pass a scan mux at their root. The muxed core clock feeds four regional gates
// and the ungated always-on branch. Each gate enable is an always-on register that opens on
// its region's wake terms, stays open 16 cycles after the last one, and is forced open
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
  logic en_slot_q;
  logic en_mover_q;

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

  // wake terms
  logic m2s_wake_q;
  logic wake_host;
  logic wake_dir;
  logic wake_slot;
  logic wake_mover;

  always_ff @(posedge clk_aon) begin
    if (!core_rst_n_q) begin
      m2s_wake_q <= 1'b0;
    end else begin
      m2s_wake_q <= m2s_valid;
    end
  end

  assign wake_host = m2s_wake_q || host_busy || dir_to_host || slot_busy || mover_busy;
  assign wake_dir = m2s_wake_q || host_busy || dir_busy || mover_busy;
  assign wake_slot = m2s_wake_q || host_busy || dir_busy || slot_busy || mover_busy;
  // A far reset wakes the mover region, whose FIFO halves and reissue logic
  // must see it.
  assign wake_mover = dir_busy || slot_busy || mover_busy || far_in_reset_sync;

  // enables and hold counters
  logic [3:0] hold_host_q;
  logic [3:0] hold_dir_q;
  logic [3:0] hold_slot_q;
  logic [3:0] hold_mover_q;
  logic       in_reset;

  // The synchronizer output opens the gates one edge before the registered reset does.
  assign in_reset = !core_rst_async_n;

  always_ff @(posedge clk_aon) begin
    if (!core_rst_n_q) begin
      en_host_q <= 1'b1;
      en_dir_q <= 1'b1;
      en_slot_q <= 1'b1;
      en_mover_q <= 1'b1;
      hold_host_q <= 4'd0;
      hold_dir_q <= 4'd0;
      hold_slot_q <= 4'd0;
      hold_mover_q <= 4'd0;
    end else begin
      en_host_q <= in_reset || wake_host || (hold_host_q != 4'd0);
      en_dir_q <= in_reset || wake_dir || (hold_dir_q != 4'd0);
      en_slot_q <= in_reset || wake_slot || (hold_slot_q != 4'd0);
      en_mover_q <= in_reset || wake_mover || (hold_mover_q != 4'd0);
      hold_host_q <= wake_host ? 4'd15 : hold_host_q - 4'(hold_host_q != 4'd0);
      hold_dir_q <= wake_dir ? 4'd15 : hold_dir_q - 4'(hold_dir_q != 4'd0);
      hold_slot_q <= wake_slot ? 4'd15 : hold_slot_q - 4'(hold_slot_q != 4'd0);
      hold_mover_q <= wake_mover ? 4'd15 : hold_mover_q - 4'(hold_mover_q != 4'd0);
    end
  end

  // regional gates
  clock_gate u_host_gate (
    .clk         (clk_core_root),
    .enable      (en_host_q),
    .test_enable (scan_en),
    .gated_clk   (clk_host)
  );

  clock_gate u_dir_gate (
    .clk         (clk_core_root),
    .enable      (en_dir_q),
    .test_enable (scan_en),
    .gated_clk   (clk_dir)
  );

  clock_gate u_slot_gate (
    .clk         (clk_core_root),
    .enable      (en_slot_q),
    .test_enable (scan_en),
    .gated_clk   (clk_slot)
  );

  clock_gate u_mover_gate (
    .clk         (clk_core_root),
    .enable      (en_mover_q),
    .test_enable (scan_en),
    .gated_clk   (clk_mover)
  );

endmodule
