# Hand-off views of lugano_mig

VIEWS := $(BUILD)/views
KIT   := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

.PHONY: gds views

gds: $(BUILD)/$(FINAL).gds

VIEW_CORNERS := ss tt ff

views: $(BUILD)/$(FINAL).gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).lef \
       $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef) $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) \
       $(VIEWS)/sdc

# stream-out
# Every cell layout of the PDK is merged, and only the cells that the DEF
# places are kept. The SRAM macros have no layout in the PDK, so gds.py
# allows them, and only them, to stay empty cells.
STREAM_MACROS := fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
STREAM_LEFS   := $(KIT)/lef/asap7_tech_1x_201209.lef \
                 $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(STREAM_MACROS:%=$(KIT)/lef/%.lef)
STREAM_GDS    := $(wildcard $(KIT)/gds/*.gds)

$(BUILD)/$(FINAL).def: $(FINAL_DB) flow/views.tcl
	VIEWS_STEP=def VIEWS_STAGE=$(FINAL) $(OPENROAD) -log $(BUILD)/$(FINAL)_def.log flow/views.tcl

$(BUILD)/$(FINAL).gds: $(BUILD)/$(FINAL).def flow/gds.py
	$(PYTHON) flow/gds.py --def $< --tech $(KIT)/KLayout/asap7.lyt \
	    --lef $(STREAM_LEFS) --gds $(STREAM_GDS) --empty $(STREAM_MACROS) \
	    --out $@ > $(BUILD)/$(FINAL)_gds.log 2>&1; \
	    status=$$?; cat $(BUILD)/$(FINAL)_gds.log; exit $$status

# netlists, abstract and parasitics
$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_physical.v $(VIEWS)/$(DESIGN).lef &: \
        $(FINAL_DB) $(SETUP) flow/views.tcl
	VIEWS_STEP=netlist VIEWS_STAGE=$(FINAL) $(OPENROAD) -log $(BUILD)/views_netlist.log flow/views.tcl

$(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef) &: $(FINAL_DB) $(SETUP) flow/views.tcl
	VIEWS_STEP=spef VIEWS_STAGE=$(FINAL) $(OPENROAD) -log $(BUILD)/views_spef.log flow/views.tcl

# Liberty, one session per corner
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef $(FINAL_DB) $(SETUP) $(SDC) flow/views.tcl
	VIEWS_STEP=liberty VIEWS_STAGE=$(FINAL) VIEWS_CORNER=$* $(OPENROAD) -log $(BUILD)/views_liberty_$*.log flow/views.tcl

# constraints by mode
$(VIEWS)/sdc: $(SDC) flow/views.tcl
	VIEWS_STEP=sdc $(OPENROAD) -log $(BUILD)/views_sdc.log flow/views.tcl
