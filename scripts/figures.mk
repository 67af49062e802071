# design figures
# Gated flop share, SLVT share, utilization and outline. FIGURES_DB may name
# another database, and the starting utilization is still read from
# $(BUILD)/2_pdn.odb.
FIGURES_DB ?= $(FINAL_DB)

.PHONY: design_figures
design_figures: $(FIGURES_DB)
	FIGURES_DB=$(FIGURES_DB) $(OPENROAD) -log $(BUILD)/design_figures.log scripts/design_figures.tcl
