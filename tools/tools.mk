# ============================================================================
# tools.mk : synthesis and layout tool commands for the Makefile
# ============================================================================

SYNTH_TOOL  ?= gatesyn
LAYOUT_TOOL ?= laypnr

# A layout stage runs one flow script and leaves the tool when it ends.
LAYOUT = $(LAYOUT_TOOL) -exit

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth_inputs = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl

$(SYNTH_DIR)/synth.stamp: $(synth_inputs) FORCE
	$(call stamp,$(synth_inputs),$(synth_settings))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/synth.stamp flow/unit_cells.tcl
	@echo "synthesis: $(NUM_GENERATORS) generators"
	@start=$$(date +%s); \
	SDC_FILE=$(SDC_FUNC) $(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(SYNTH_DIR)/synth.seconds
	tclsh flow/unit_cells.tcl $@ > $(SYNTH_DIR)/unit_cells.rpt
	@cat $(SYNTH_DIR)/unit_cells.rpt
