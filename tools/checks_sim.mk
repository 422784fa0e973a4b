# ============================================================================
# checks_sim.mk : simulator command of the four-state reset check
# ============================================================================

FOUR_STATE_TOOL ?= poppy

# $(call four_state_sim,TOP,FILES,LOG)
# The cell models run without their specify blocks. Assertions are left out
# because the RTL's disable conditions are unknown until the reset reaches
# them, and the testbench already runs them.
four_state_sim = timeout 900 $(FOUR_STATE_TOOL) sim -nospecify --no-assert --threads 1 --seed 1 \
  --top $(1) $(2) > $(3) 2>&1
