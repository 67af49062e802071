DESIGN    := lugano_mig
BUILD     := build/$(DESIGN)
THREADS   := 4
ROUTE_THREADS := 12
ROUTE_LAST_ITERATION ?= 64
ECO_ROUTE_ROUNDS := 3

export BUILD_DIR := $(BUILD)
export TMPDIR    := /tmp
export TERM      ?= xterm

YOSYS     := yosys
OPENROAD  := openroad -no_init -no_splash -exit -threads $(THREADS)
SIGNOFF   := signoff run signoff/$(DESIGN).toml
PYTHON    ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

RTL       := $(sort $(wildcard rtl/*.sv))
SETUP     := flow/setup.tcl
SDC       := $(sort $(wildcard constraints/*.sdc))

# FINAL names the stage that the views, the checks and the sign-off run
# judge, so that an earlier database (FINAL=5_3_fill) can be judged while
# the ECO stage is still to run.
FINAL    ?= 6_final
FINAL_DB := $(BUILD)/$(FINAL).odb

.PHONY: all synth synth_timing scan floorplan global_place place cts global_route route final model \
        picture gds_picture check_floorplan ci ci_function ci_flow ci_early clean FORCE

all: final gds views

synth: $(BUILD)/1_synth.v

synth_timing: $(BUILD)/synth_timing.rpt

scan: $(BUILD)/2_scan.odb

floorplan: $(BUILD)/2_pdn.odb

global_place: $(BUILD)/3_gpl.odb

place: $(BUILD)/3_place.odb

cts: $(BUILD)/4_cts.odb

global_route: $(BUILD)/5_1_grt.odb

route: $(BUILD)/5_2_route.odb

final: $(BUILD)/6_final.odb

model:
	$(MAKE) -C model

$(BUILD):
	mkdir -p $@

# stage inputs by content
# A stage is redone when the content of one of its inputs changes, not its
# date. Each stage depends on a file of its inputs' checksums, which is
# rewritten only when a checksum differs. The new sums go to a file named by
# the shell's process number, so that two makes can share a build folder.
define stage_inputs
$(BUILD)/$(1).inputs: $(2) FORCE | $(BUILD)
	@sums=$$@.$$$$$$$$; md5sum $(2) > $$$$sums; \
	    if cmp -s $$$$sums $$@; then rm $$$$sums; else mv $$$$sums $$@; fi
endef

$(eval $(call stage_inputs,synth,$(RTL) $(SETUP) flow/synth.tcl))
$(eval $(call stage_inputs,synth_timing,$(BUILD)/1_synth.v $(SETUP) $(SDC) flow/synth_timing.tcl))
$(eval $(call stage_inputs,scan,$(BUILD)/1_synth.v $(SETUP) flow/scan_swap.tcl))
$(eval $(call stage_inputs,floorplan,$(BUILD)/2_scan.odb $(SETUP) flow/floorplan.tcl))
$(eval $(call stage_inputs,pdn,$(BUILD)/2_floorplan.odb $(SETUP) flow/pdn.tcl))
$(eval $(call stage_inputs,global_place,$(BUILD)/2_pdn.odb $(SETUP) $(SDC) flow/global_place.tcl flow/scan_stitch.tcl))
$(eval $(call stage_inputs,place,$(BUILD)/3_gpl.odb $(SETUP) $(SDC) flow/place.tcl))
$(eval $(call stage_inputs,cts,$(BUILD)/3_place.odb $(SETUP) $(SDC) flow/cts.tcl flow/clock_trunk.tcl flow/clock_helpers.tcl))
$(eval $(call stage_inputs,cts_repair,$(BUILD)/4_1_tree.odb $(SETUP) $(SDC) flow/cts_repair.tcl flow/scan_restitch.tcl flow/shift_hold.tcl flow/clock_helpers.tcl))
$(eval $(call stage_inputs,global_route,$(BUILD)/4_cts.odb $(SETUP) $(SDC) flow/global_route.tcl))
$(eval $(call stage_inputs,detail_route,$(BUILD)/5_1_grt.odb $(BUILD)/route.settings $(SETUP) flow/detail_route.tcl))
$(eval $(call stage_inputs,finish,$(BUILD)/5_2_route.odb $(SETUP) flow/finish.tcl))
$(eval $(call stage_inputs,extract,$(BUILD)/5_3_fill.odb $(SETUP) flow/extract.tcl))
$(eval $(call stage_inputs,eco,$(BUILD)/5_3_fill.odb $(BUILD)/5_3_fill.spef $(SETUP) $(SDC) flow/eco.tcl flow/eco_sinks.tcl flow/eco_shift.tcl flow/eco_route.tcl flow/eco_route_nets.tcl flow/eco_route_merge.tcl flow/eco_route_check.tcl flow/extract.tcl flow/eco_clock.tcl flow/eco_swap.tcl flow/eco_helpers.tcl flow/clock_helpers.tcl))

# synthesis
$(BUILD)/1_synth.v: $(BUILD)/synth.inputs
	$(YOSYS) -q -l $(BUILD)/synth.log -c flow/synth.tcl

$(BUILD)/synth_timing.rpt: $(BUILD)/synth_timing.inputs
	$(OPENROAD) -log $(BUILD)/synth_timing.log flow/synth_timing.tcl

# scan flop swap
$(BUILD)/2_scan.odb: $(BUILD)/scan.inputs
	$(OPENROAD) -log $(BUILD)/scan.log flow/scan_swap.tcl

# floorplan and power grid
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.inputs
	$(OPENROAD) -log $(BUILD)/2_floorplan.log flow/floorplan.tcl

$(BUILD)/2_pdn.odb: $(BUILD)/pdn.inputs
	$(OPENROAD) -log $(BUILD)/2_pdn.log flow/pdn.tcl

# placement
$(BUILD)/3_gpl.odb: $(BUILD)/global_place.inputs
	$(OPENROAD) -log $(BUILD)/3_gpl.log flow/global_place.tcl

$(BUILD)/3_place.odb: $(BUILD)/place.inputs
	$(OPENROAD) -log $(BUILD)/3_place.log flow/place.tcl

# clock trees, then scan order and timing repair
$(BUILD)/4_1_tree.odb: $(BUILD)/cts.inputs
	$(OPENROAD) -log $(BUILD)/4_1_tree.log flow/cts.tcl

$(BUILD)/4_cts.odb: $(BUILD)/cts_repair.inputs
	$(OPENROAD) -log $(BUILD)/4_cts.log flow/cts_repair.tcl
	$(OPENROAD) -log $(BUILD)/4_cts_shift.log flow/shift_hold.tcl

# routing, fill and ECO
$(BUILD)/5_1_grt.odb: $(BUILD)/global_route.inputs
	$(OPENROAD) -log $(BUILD)/5_1_grt.log flow/global_route.tcl

# Detailed routing is most of the flow's time, so it gets more threads. The
# count is fixed, although the first pass gave the same result at 8 and 12
# threads (R14). The router holds about 35 GB at this size in its first pass
# and 39 GB in its second, so it must run with nothing beside it. A full
# route took 2 h 37 min (R17). The router cannot resume from a routed
# database (R15), so a route is finished in one run.
# The router numbers its first pass 0, so ROUTE_LAST_ITERATION=1 stops after
# two passes and leaves their violations.
$(BUILD)/5_2_route.odb: $(BUILD)/detail_route.inputs
	ROUTE_LAST_ITERATION=$(ROUTE_LAST_ITERATION) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	    -log $(BUILD)/5_2_route.log flow/detail_route.tcl

# The router's settings are an input of its stage like a file.
$(BUILD)/route.settings: FORCE | $(BUILD)
	@echo "threads $(ROUTE_THREADS) last iteration $(ROUTE_LAST_ITERATION)" > $@.new; \
	    if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/5_3_fill.odb: $(BUILD)/finish.inputs
	$(OPENROAD) -log $(BUILD)/5_3_fill.log flow/finish.tcl

# The last violations are repaired on the routed database, with extracted
# parasitics, and the design is routed again from its guides when the
# repair changed a net.
$(BUILD)/5_3_fill.spef: $(BUILD)/extract.inputs
	EXTRACT_STAGE=5_3_fill $(OPENROAD) -log $(BUILD)/5_3_fill_extract.log flow/extract.tcl

# The ECO repairs in the functional mode, moves a register clock pin whose
# slew is far over the limit to a nearer leaf buffer of its own tree, and
# repairs in the shift mode, each in a session of its own. Its route holds every untouched wire and routes only
# the changed nets, with the router's thread count. The routed nets are
# merged into the database, which the router's checker reads again. A round
# whose route or check leaves a violation against a held wire (exit status
# 3) names that wire's net, and the next round routes it too. The final
# database is extracted again. Threshold-voltage swaps of the same
# size and pins then balance core_clk and mend hold in each mode without a
# route.
# The shift swaps move clock cells that the functional mode shares, so the
# functional mode is read, and mended, once more at the end.
$(BUILD)/6_final.odb: $(BUILD)/eco.inputs
	$(OPENROAD) -log $(BUILD)/6_1_eco.log flow/eco.tcl
	$(OPENROAD) -log $(BUILD)/6_1_sinks.log flow/eco_sinks.tcl
	$(OPENROAD) -log $(BUILD)/6_2_eco_shift.log flow/eco_shift.tcl
	rm -f $(BUILD)/6_3_route_named.txt
	for round in $$(seq $(ECO_ROUTE_ROUNDS)); do \
	    export ECO_ROUTE_ROUND=$$round ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS); \
	    $(OPENROAD) -log $(BUILD)/6_3_route_hold_$$round.log flow/eco_route.tcl || exit 1; \
	    openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	        -log $(BUILD)/6_3_route_$$round.log flow/eco_route_nets.tcl; \
	    status=$$?; \
	    test $$status -eq 3 && continue; \
	    test $$status -eq 0 || exit 1; \
	    $(OPENROAD) -log $(BUILD)/6_3_route_merge_$$round.log flow/eco_route_merge.tcl || exit 1; \
	    openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) -log $(BUILD)/6_3_route_check_$$round.log \
	        flow/eco_route_check.tcl; \
	    status=$$?; \
	    test $$status -eq 3 || break; \
	done; \
	test $$status -eq 0
	EXTRACT_STAGE=6_3_route $(OPENROAD) -log $(BUILD)/6_3_route_extract.log flow/extract.tcl
	$(OPENROAD) -log $(BUILD)/6_4_clock.log flow/eco_clock.tcl
	ECO_SWAP_MODE=func ECO_SWAP_STAGES="6_4_clock 6_5_swap" $(OPENROAD) -log $(BUILD)/6_5_swap.log flow/eco_swap.tcl
	ECO_SWAP_MODE=shift ECO_SWAP_STAGES="6_5_swap 6_6_swap" $(OPENROAD) -log $(BUILD)/6_6_swap.log flow/eco_swap.tcl
	ECO_SWAP_MODE=func ECO_SWAP_STAGES="6_6_swap 6_final" $(OPENROAD) -log $(BUILD)/6_final.log flow/eco_swap.tcl

# project checks and pictures
check_floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl

picture: $(BUILD)/3_place.odb
	LAYOUT_DB=$(BUILD)/3_place.odb LAYOUT_GEOMETRY=$(BUILD)/place.geometry \
	    $(OPENROAD) scripts/layout_dump.tcl
	$(PYTHON) scripts/layout_picture.py $(BUILD)/place.geometry $(BUILD)/place.png 700 500

# routing layers of the GDS
gds_picture: $(BUILD)/$(FINAL).gds
	$(PYTHON) scripts/gds_picture.py --gds $< --layers $(KIT)/KLayout/asap7.lyp \
	    --out $(BUILD)/$(FINAL)_gds.png --show "M2 drawing" "M3 drawing" "M4 drawing" \
	    "M5 drawing" "M6 drawing" "M7 drawing"

# continuous integration
# The function checks and the flow run side by side (make -j2). The flow runs
# through global placement, where its own checks stop it, and on to the
# legalized placement that the early sign-off run and the floorplan check
# read.
ci:
	$(MAKE) -j2 ci_function ci_early
	$(OPENROAD) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl

ci_function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function

ci_flow: $(BUILD)/3_place.odb

ci_early: ci_flow
	$(SIGNOFF) --early $(BUILD)/3_place.odb -j 4 --out build/signoff/ci_early

# scan shift simulation
# Shifts a pattern through every chain of a placed database. SCAN_DB may name
# another database, whose chain report must then sit in the same BUILD. The
# model is compiled without C++ optimization, which takes a tenth of the
# compile time, and the shift still runs in under a second.
SCAN_DB     ?= $(BUILD)/3_place.odb
SCAN_CHAINS ?= $(BUILD)/scan_chains.rpt
SCAN_SIM    := $(BUILD)/scan_sim

.PHONY: scan_sim
scan_sim: $(SCAN_DB)
	mkdir -p $(SCAN_SIM)
	SCAN_DB=$(SCAN_DB) SCAN_SIM=$(SCAN_SIM) $(OPENROAD) -log $(SCAN_SIM)/netlist.log tests/scan/netlist.tcl
	SCAN_SIM=$(SCAN_SIM) $(YOSYS) -q -l $(SCAN_SIM)/cells.log -c tests/scan/cell_models.tcl
	verilator --binary --timing -j $(THREADS) --top-module scan_shift_tb --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
	    -Mdir $(SCAN_SIM)/obj -o scan_shift $(SCAN_SIM)/cells.v $(SCAN_SIM)/clock_gates.v \
	    models/*.v $(SCAN_SIM)/netlist.v tests/scan/scan_shift_tb.sv > $(SCAN_SIM)/verilator.log
	$(SCAN_SIM)/obj/scan_shift +chains=$(SCAN_CHAINS) > $(SCAN_SIM)/scan_shift.log; \
	    status=$$?; cat $(SCAN_SIM)/scan_shift.log; exit $$status

# Project checks on the final database
include scripts/figures.mk
include tests/four_state/four_state.mk
include tests/power/power.mk
include flow/views.mk

.PHONY: clock_report scan_final signoff
clock_report: views
	CLOCK_REPORT_DB=$(FINAL_DB) CLOCK_REPORT_SPEF=$(BUILD)/views/$(DESIGN)_ss.spef \
	    $(OPENROAD) -log $(BUILD)/clock_report.log scripts/clock_report.tcl

# abstract against the GDS
.PHONY: check_lef
check_lef: $(VIEWS)/$(DESIGN).lef $(BUILD)/$(FINAL).gds
	$(PYTHON) scripts/check_lef.py --lef $(VIEWS)/$(DESIGN).lef --gds $(BUILD)/$(FINAL).gds \
	    --tech $(KIT)/KLayout/asap7.lyt > $(BUILD)/check_lef.log 2>&1; \
	    status=$$?; cat $(BUILD)/check_lef.log; exit $$status

# The chains are reordered after the clock tree, so they are traced again
# in the final database before the shift.
SCAN_FINAL_DB ?= $(FINAL_DB)

scan_final: $(SCAN_FINAL_DB)
	SCAN_DB=$(SCAN_FINAL_DB) SCAN_CHAINS=$(BUILD)/scan_chains_final.rpt \
	    $(OPENROAD) -log $(BUILD)/scan_chains_final.log scripts/scan_chains.tcl
	$(MAKE) scan_sim SCAN_DB=$(SCAN_FINAL_DB) SCAN_CHAINS=$(BUILD)/scan_chains_final.rpt

# sign-off
# The command judges the final database, its GDS and the synthesized
# netlist, and the project's own scripts cover the targets that it does not
# measure. The own checks run one after another beside the command, whose
# timing audit takes most of its time. Every part runs after a failure too,
# and the target fails if any part failed.
OWN_CHECKS := clock_report design_figures idle_power four_state scan_final check_lef

signoff: $(FINAL_DB) gds views
	status=0; \
	( own=0; for check in $(OWN_CHECKS); do $(MAKE) $$check || own=1; done; exit $$own ) \
	    > $(BUILD)/own_checks.log 2>&1 & checks=$$!; \
	$(SIGNOFF) -D stage=$(FINAL) -j 8 --out build/signoff/$(DESIGN) || status=1; \
	wait $$checks || status=1; \
	cat $(BUILD)/own_checks.log; \
	exit $$status

clean:
	rm -rf $(BUILD)

FORCE:
