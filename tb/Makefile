# ============================================================================
# Makefile : testbench builds, runs, random starts and assertion fault
# ============================================================================
# Run from the repository root as make -C tb TARGET, or with -f tb/Makefile.

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BENCH_DIR ?= $(ROOT)/build/bench
RTL_DIR   ?= $(ROOT)/rtl
THREADS   ?= 4
SEEDS     ?= 1 2 3
RUNS      ?= workload peaks gain ring reset_core reset_ring reset_both engine_states engine_swap \
             engine_access reset_tables

rtl_names   = cfr_sync cfr_reset_sync cfr_clock_gate cfr_sram_256x32 cfr_sram_128x64 cfr_sram_2clk_128x64 \
              cfr_async_fifo cfr_ring_if cfr_config cfr_engine_bank cfr_engine_group cfr_engine_sequencer \
              cfr_engine_butterfly cfr_engine_window cfr_kernel_engine cfr_peak_detect cfr_allocator \
              cfr_pulse_gen cfr_delay_line cfr_output evansite_cfr
rtl_files   = $(foreach name,$(rtl_names),$(RTL_DIR)/$(name).sv)
model_files = $(sort $(wildcard $(ROOT)/tb/macros/*.v)) $(ROOT)/tb/cfr_icg_model.sv
bench_files = $(addprefix $(ROOT)/tb/,cfr_tb_pkg.sv cfr_ring_host.sv cfr_stimulus.sv cfr_scoreboard.sv \
              evansite_cfr_tb.sv)

.PHONY: runs random-start assert-fault bench-fault
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------
# plain: the RTL's assertions left out; assert: with them. Both start every
# variable without an initial value from +verilator+rand+reset at run time.
# $(call build_bench,DIR,FLAGS,TOP,FILES)
build_bench = mkdir -p $(1) && timeout 1200 verilator --binary --timing -j $(THREADS) --build-jobs $(THREADS) \
  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique $(2) \
  --top-module $(3) -Mdir $(1)/obj -o sim $(4) > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; echo "FAIL build of $(3) in $(1)"; exit 1; }

$(BENCH_DIR)/plain/obj/sim: $(rtl_files) $(model_files) $(bench_files)
	@$(call build_bench,$(BENCH_DIR)/plain,,evansite_cfr_tb,$(model_files) $(rtl_files) $(bench_files))

$(BENCH_DIR)/assert/obj/sim: $(rtl_files) $(model_files) $(bench_files)
	@$(call build_bench,$(BENCH_DIR)/assert,--assert,evansite_cfr_tb,$(model_files) $(rtl_files) $(bench_files))

fault_files = $(ROOT)/tb/macros/fakeram7_128x64.v $(ROOT)/tb/cfr_icg_model.sv $(RTL_DIR)/cfr_clock_gate.sv \
              $(RTL_DIR)/cfr_sram_128x64.sv $(RTL_DIR)/cfr_pulse_gen.sv $(ROOT)/tb/shadow_fault_tb.sv

$(BENCH_DIR)/fault/obj/sim: $(fault_files)
	@$(call build_bench,$(BENCH_DIR)/fault,--assert,shadow_fault_tb,$(fault_files))

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes when the simulation ends cleanly and prints BENCH PASS.
# $(call bench_run,DIR,RUN,NAME,PLUSARGS)
bench_run = cd $(ROOT) && timeout 300 $(1)/obj/sim +test=$(2) $(4) > $(1)/$(2).$(3).log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1)/$(2).$(3).log; then echo "PASS $(2) $(3)"; \
  else echo "FAIL $(2) $(3): status $$status"; grep -m 5 -E 'ERROR|Error|Assertion' $(1)/$(2).$(3).log; exit 1; fi

# Every run once, from zero, as sign-off runs them
runs: $(BENCH_DIR)/plain/obj/sim
	@failed=0; for run in $(RUNS); do \
	  ( $(call bench_run,$(BENCH_DIR)/plain,$$run,zero,+verilator+seed+1) ) || failed=$$((failed + 1)); \
	done; echo "runs: $$failed failed"; test $$failed -eq 0

# Every run with the assertions, from random starts and from all ones
random-start: $(BENCH_DIR)/assert/obj/sim
	@failed=0; for run in $(RUNS); do \
	  for seed in $(SEEDS); do \
	    ( $(call bench_run,$(BENCH_DIR)/assert,$$run,seed$$seed,+verilator+rand+reset+2 +verilator+seed+$$seed) ) \
	      || failed=$$((failed + 1)); \
	  done; \
	  ( $(call bench_run,$(BENCH_DIR)/assert,$$run,ones,+verilator+rand+reset+1) ) || failed=$$((failed + 1)); \
	done; echo "random-start: $$failed failed"; test $$failed -eq 0

# ----------------------------------------------------------------------------
# Assertion fault
# ----------------------------------------------------------------------------
# shadow_write_apart must stay quiet on an overlap before the first applied
# reset and fail exactly once on an overlap after it.
fault_dir = $(BENCH_DIR)/fault

assert-fault: $(fault_dir)/obj/sim
	@cd $(ROOT) && timeout 60 $(fault_dir)/obj/sim +fault=before_reset +verilator+rand+reset+2 +verilator+seed+1 \
	  > $(fault_dir)/before_reset.log 2>&1 || { tail -5 $(fault_dir)/before_reset.log; \
	  echo "FAIL assert-fault: the assertion failed before the first applied reset"; exit 1; }
	@cd $(ROOT) && ! timeout 60 $(fault_dir)/obj/sim +fault=after_reset +verilator+rand+reset+2 +verilator+seed+1 \
	  > $(fault_dir)/after_reset.log 2>&1 || { echo "FAIL assert-fault: the overlap after reset passed"; exit 1; }
	@test "$$(grep -c 'shadow_write_apart' $(fault_dir)/after_reset.log)" -eq 1 \
	  || { tail -5 $(fault_dir)/after_reset.log; echo "FAIL assert-fault: shadow_write_apart did not fail once"; exit 1; }
	@echo "assert-fault: quiet before the first reset, failed once on the overlap after it"

# ----------------------------------------------------------------------------
# Bench fault
# ----------------------------------------------------------------------------
# The table port of a faulty copy of the RTL sees engine busy only from the
# third cycle after the plan-change pulse, so an access right behind the
# command gets through. engine_access must fail on it and ring must not.
bench_fault_dir = $(BENCH_DIR)/bench_fault

bench-fault:
	@rm -rf $(bench_fault_dir)/rtl && mkdir -p $(bench_fault_dir)/rtl && cp $(rtl_files) $(bench_fault_dir)/rtl/
	@sed -i -e '/assign table_issue /s/~engine_busy/~(engine_busy \& (regen_count > 32'"'"'d3))/' \
	  -e '/assign table_refuse /s/& engine_busy/\& (engine_busy \& (regen_count > 32'"'"'d3))/' \
	  $(bench_fault_dir)/rtl/cfr_config.sv
	@test "$$(diff $(RTL_DIR)/cfr_config.sv $(bench_fault_dir)/rtl/cfr_config.sv | grep -c '^>')" -eq 2
	@$(MAKE) --no-print-directory -f $(ROOT)/tb/Makefile BENCH_DIR=$(bench_fault_dir) RTL_DIR=$(bench_fault_dir)/rtl \
	  $(bench_fault_dir)/plain/obj/sim
	@! ( $(call bench_run,$(bench_fault_dir)/plain,engine_access,zero,+verilator+seed+1) ) > /dev/null
	@grep -Eq 'ring: (write|read) of address 1[0-4][0-9A-Fa-f]{2} .* answered with opcode [89]' \
	  $(bench_fault_dir)/plain/engine_access.zero.log
	@( $(call bench_run,$(bench_fault_dir)/plain,ring,zero,+verilator+seed+1) ) > /dev/null
	@echo "bench-fault: engine_access failed on the late-busy table port, ring passed"

