# ============================================================================
# checks.mk : four-state reset check of the output-saturated flag
# ============================================================================

ECO_CHECKS_DIR    ?= build/eco/checks
ECO_TREE          ?= build/eco/tree
ECO_RESET_NETLIST ?= build/eco/synth/$(TOP).v
ECO_RESET_NAME    ?= synth
ECO_RESET_ARGS    ?=

eco_reset_tb  = eco/output_saturated/reset_flag_tb.sv
eco_reset_dir = $(ECO_CHECKS_DIR)/reset
eco_reset_rtl = $(patsubst rtl/%,$(ECO_TREE)/rtl/%,$(RTL_FILES))
eco_fault_dir = $(ECO_CHECKS_DIR)/faults

.PHONY: eco-check-reset-rtl eco-check-reset-netlist eco-fault-reset

# $(call eco_reset_sim,NAME,DESIGN_FILES,LOG)
eco_reset_sim = $(call four_state_sim,reset_flag_tb,+name=reset_flag_$(1) $(eco_reset_tb) \
  $(2) $(macro_models) $(cell_models),$(3))

# ----------------------------------------------------------------------------
# Patched RTL and a netlist
# ----------------------------------------------------------------------------
eco-check-reset-rtl: $(cell_models) $(eco_reset_tb)
	@mkdir -p $(eco_reset_dir)
	@for file in $(eco_reset_rtl); do \
	  test -f $$file || { echo "FAIL reset_flag_rtl: $$file is missing" | tee $(ECO_CHECKS_DIR)/reset_flag_rtl.rpt; exit 1; }; \
	done
	@$(call eco_reset_sim,rtl,$(eco_reset_rtl),$(eco_reset_dir)/rtl.log); status=$$?; \
	grep -E '^(PASS|FAIL) ' $(eco_reset_dir)/rtl.log > $(ECO_CHECKS_DIR)/reset_flag_rtl.rpt; \
	$(call verdict,reset_flag_rtl,$(ECO_CHECKS_DIR)/reset_flag_rtl.rpt)

# The netlist is not a prerequisite, so that the check never starts a
# synthesis or a layout. A missing file fails it.
eco-check-reset-netlist: $(cell_models) $(eco_reset_tb)
	@mkdir -p $(eco_reset_dir)
	@test -f $(ECO_RESET_NETLIST) || { echo "FAIL reset_flag_$(ECO_RESET_NAME): $(ECO_RESET_NETLIST) is missing" \
	  | tee $(ECO_CHECKS_DIR)/reset_flag_$(ECO_RESET_NAME).rpt; exit 1; }
	@$(call eco_reset_sim,$(ECO_RESET_NAME),$(ECO_RESET_ARGS) $(ECO_RESET_NETLIST),$(eco_reset_dir)/$(ECO_RESET_NAME).log); status=$$?; \
	grep -E '^(PASS|FAIL) ' $(eco_reset_dir)/$(ECO_RESET_NAME).log > $(ECO_CHECKS_DIR)/reset_flag_$(ECO_RESET_NAME).rpt; \
	$(call verdict,reset_flag_$(ECO_RESET_NAME),$(ECO_CHECKS_DIR)/reset_flag_$(ECO_RESET_NAME).rpt)

# ----------------------------------------------------------------------------
# Fault test
# ----------------------------------------------------------------------------
# The flag loses its rst_q clear. Nothing else sets or clears it after the
# resets, so it stays unknown from power-up into the STATUS answer.
eco-fault-reset: $(cell_models) $(eco_reset_tb)
	@rm -rf $(eco_fault_dir)/rtl
	@mkdir -p $(eco_fault_dir)/rtl
	@cp $(eco_reset_rtl) $(eco_fault_dir)/rtl/
	@perl -0pi -e 's/if \(rst_q\) begin\n\s*output_saturated <= 1.b0;\n\s*end else if \(out_saturated\)/if (out_saturated)/' \
	  $(eco_fault_dir)/rtl/cfr_config.sv
	@test "$$(diff $(ECO_TREE)/rtl/cfr_config.sv $(eco_fault_dir)/rtl/cfr_config.sv | grep -c '^<')" -eq 3
	@! $(call eco_reset_sim,rtl,$(addprefix $(eco_fault_dir)/rtl/,$(notdir $(eco_reset_rtl))),$(eco_fault_dir)/reset.log)
	@grep -q '^FAIL reset_flag_rtl:' $(eco_fault_dir)/reset.log
	@grep -q 'STATUS bit 5 is x' $(eco_fault_dir)/reset.log
	@echo "fault reset_flag: failed on the flag without its rst_q clear, with bit 5 unknown"
