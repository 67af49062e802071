# Idle-to-full standard-cell power ratio from the workload run
# The netlist of POWER_DB runs the workload test once to pass the bench and
# find the idle window, then once more for each window with a dump. The model
# is compiled without C++ optimization, as for scan_sim.
# The power is taken at SS, the corner of the targets, with the parasitics
# that the views extract from POWER_DB for it. An empty POWER_SPEF= falls back to placement estimates.
POWER_DB    ?= $(FINAL_DB)
POWER_SPEF  ?= $(BUILD)/views/$(DESIGN)_ss.spef
POWER_WORK  := $(BUILD)/idle_power
POWER_SIM   := $(POWER_WORK)/obj/workload
POWER_BENCH := tb/reference_model.sv tb/near_tier_model.sv tb/far_tier_model.sv tb/lugano_mig_tb.sv

.PHONY: idle_power
idle_power: $(POWER_DB) $(POWER_SPEF)
	mkdir -p $(POWER_WORK)
	rm -f $(POWER_WORK)/*.vcd $(POWER_WORK)/*.log $(POWER_WORK)/idle_power.rpt
	SCAN_DB=$(POWER_DB) SCAN_SIM=$(POWER_WORK) $(OPENROAD) -log $(POWER_WORK)/netlist.log tests/scan/netlist.tcl
	SCAN_SIM=$(POWER_WORK) $(YOSYS) -q -l $(POWER_WORK)/cells.log -c tests/scan/cell_models.tcl
# The clock gates latch their enable with a nonblocking assignment here. With
# the blocking form, a trace of the clocks behind two gates stops Verilator
# 5.046 with an internal error in V3Localize. Both forms give the same edges.
	sed 's/enable_latch = ENA | SE;/enable_latch <= ENA | SE;/' $(POWER_WORK)/clock_gates.v > $(POWER_WORK)/clock_gates_trace.v
# Every generated C++ file is compiled on its own (--output-groups above the
# file count), because grouped into four units one compiler process took 12 GB.
	verilator --binary --timing --trace -j $(THREADS) --output-groups 1000 --top-module lugano_mig_tb --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Mdir $(POWER_WORK)/obj -o workload tests/power/trace.vlt \
	    $(POWER_WORK)/cells.v $(POWER_WORK)/clock_gates_trace.v models/*.v $(POWER_WORK)/netlist.v \
	    $(POWER_BENCH) tests/power/power_window.sv > $(POWER_WORK)/verilator.log
	$(POWER_SIM) +test=workload > $(POWER_WORK)/workload.log
	for window in idle full; do \
	    $(POWER_SIM) +test=workload +power_window=$$window +power_figures=$(POWER_WORK)/workload.log \
	        +power_vcd=$(POWER_WORK)/$$window.vcd > $(POWER_WORK)/$$window.log || exit 1; \
	done
	POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_WORK=$(POWER_WORK) $(OPENROAD) -log $(POWER_WORK)/power.log scripts/idle_power.tcl
