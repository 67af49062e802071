DESIGN    := lugano_mig
BUILD     := build/$(DESIGN)
THREADS   := 4

export BUILD_DIR := $(BUILD)
export TMPDIR    := /tmp
export TERM      ?= xterm

YOSYS     := yosys
OPENROAD  := openroad -no_init -no_splash -exit -threads $(THREADS)

RTL       := $(wildcard rtl/*.sv)
SETUP     := flow/setup.tcl
SDC       := $(wildcard constraints/*.sdc)

.PHONY: all synth synth_timing scan floorplan place cts model clean

all: place

synth: $(BUILD)/1_synth.v

synth_timing: $(BUILD)/synth_timing.rpt

scan: $(BUILD)/2_scan.odb

floorplan: $(BUILD)/2_pdn.odb

place: $(BUILD)/3_place.odb

cts: $(BUILD)/4_cts.odb

model:
	$(MAKE) -C model

$(BUILD):
	mkdir -p $@

# synthesis
$(BUILD)/1_synth.v: $(RTL) $(SETUP) flow/synth.tcl | $(BUILD)
	$(YOSYS) -q -l $(BUILD)/synth.log -c flow/synth.tcl

$(BUILD)/synth_timing.rpt: $(BUILD)/1_synth.v $(SETUP) $(SDC) flow/synth_timing.tcl
	$(OPENROAD) -log $(BUILD)/synth_timing.log flow/synth_timing.tcl

# scan flop swap
$(BUILD)/2_scan.odb: $(BUILD)/1_synth.v $(SETUP) flow/scan_swap.tcl
	$(OPENROAD) -log $(BUILD)/scan.log flow/scan_swap.tcl

# floorplan and power grid
$(BUILD)/2_floorplan.odb: $(BUILD)/2_scan.odb $(SETUP) flow/floorplan.tcl
	$(OPENROAD) -log $(BUILD)/2_floorplan.log flow/floorplan.tcl

$(BUILD)/2_pdn.odb: $(BUILD)/2_floorplan.odb $(SETUP) flow/pdn.tcl
	$(OPENROAD) -log $(BUILD)/2_pdn.log flow/pdn.tcl

# placement
$(BUILD)/3_place.odb: $(BUILD)/2_pdn.odb $(SETUP) $(SDC) flow/place.tcl
	$(OPENROAD) -log $(BUILD)/3_place.log flow/place.tcl

# clock trees and timing repair
$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(SETUP) $(SDC) flow/cts.tcl flow/clock_trunk.tcl
	$(OPENROAD) -log $(BUILD)/4_cts.log flow/cts.tcl

clean:
	rm -rf $(BUILD)
