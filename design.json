{
  "top": "lugano_mig",
  "files": [
    "rtl/lugano_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/async_fifo.sv",
    "rtl/sram_dir_bank.sv",
    "rtl/sram_regfile_64x64.sv",
    "rtl/sram_regfile_128x64.sv",
    "rtl/landing_buffer.sv",
    "rtl/clock_control.sv",
    "rtl/far_port.sv",
    "rtl/host_ingress.sv",
    "rtl/write_buffer.sv",
    "rtl/host_egress.sv",
    "rtl/command_unit.sv",
    "rtl/remap_directory.sv",
    "rtl/near_port.sv",
    "rtl/slot_table.sv",
    "rtl/park_queue.sv",
    "rtl/mover.sv",
    "rtl/lugano_mig.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "far_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "far_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lugano_mig_tb",
    "files": ["tb/reference_model.sv", "tb/near_tier_model.sv", "tb/far_tier_model.sv", "tb/lugano_mig_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=ordering", "+test=landing", "+test=core_reset", "+test=far_reset",
                 "+test=stalls", "+test=tables", "+test=errors", "+test=random +seed=1", "+test=random +seed=2 +resets=1",
                 "+test=random +seed=3 +hot=2 +commands=25 +resets=1", "+test=random +seed=7 +resets=1"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/reference_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
