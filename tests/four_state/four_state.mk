# four-state simulation
# Icarus runs a netlist of FOUR_STATE_DB for about 400 core cycles after reset
# and fails on the first control output that is X or Z. The netlist and cell
# models come from the scan simulation's scripts.
FOUR_STATE_DB ?= $(FINAL_DB)
FOUR_STATE    := $(BUILD)/four_state

.PHONY: four_state
four_state: $(FOUR_STATE_DB)
	mkdir -p $(FOUR_STATE)
	SCAN_DB=$(FOUR_STATE_DB) SCAN_SIM=$(FOUR_STATE) $(OPENROAD) -log $(FOUR_STATE)/netlist.log tests/scan/netlist.tcl
	SCAN_SIM=$(FOUR_STATE) $(YOSYS) -q -l $(FOUR_STATE)/cells.log -c tests/scan/cell_models.tcl
	iverilog -g2012 -o $(FOUR_STATE)/four_state.vvp -s four_state_tb $(FOUR_STATE)/cells.v \
	    $(FOUR_STATE)/clock_gates.v models/*.v $(FOUR_STATE)/netlist.v tests/four_state/four_state_tb.sv \
	    > $(FOUR_STATE)/iverilog.log 2>&1 || { tail -20 $(FOUR_STATE)/iverilog.log; exit 1; }
	timeout 1800 vvp -n $(FOUR_STATE)/four_state.vvp > $(FOUR_STATE)/four_state.log 2>&1; \
	    status=$$?; cat $(FOUR_STATE)/four_state.log; \
	    if [ $$status -eq 0 ] && ! grep -q "four state: PASS" $(FOUR_STATE)/four_state.log; then status=1; fi; \
	    exit $$status
