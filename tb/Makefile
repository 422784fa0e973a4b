# ============================================================================
# Makefile : testbench builds, runs, random starts and fault tests
# ============================================================================
# Run from the repository root as make -C tb TARGET, or with -f tb/Makefile.

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BENCH_DIR ?= $(ROOT)/build/bench
RTL_DIR   ?= $(ROOT)/rtl
THREADS   ?= 4
SEEDS     ?= 1 2 3
RUNS      ?= workload peaks gain ring reset_core reset_ring_both engine_states_access engine_swap reset_tables \
             status_flags parity parity_engine
# Build that the runs from zero use, and a clk period other than the bench's
RUN_BUILD ?= plain
PERIOD_NS ?=
period    = $(if $(PERIOD_NS),+period_ns=$(PERIOD_NS))

rtl_names   = cfr_sync cfr_reset_sync cfr_clock_gate cfr_sram_256x32 cfr_sram_256x34 cfr_parity_check cfr_sram_128x64 \
              cfr_sram_2clk_128x64 cfr_async_fifo cfr_ring_if cfr_config cfr_engine_bank cfr_engine_group \
              cfr_engine_sequencer cfr_engine_butterfly cfr_engine_window cfr_kernel_engine cfr_peak_detect cfr_allocator \
              cfr_pulse_gen cfr_delay_line cfr_output evansite_cfr
rtl_files   = $(foreach name,$(rtl_names),$(RTL_DIR)/$(name).sv)
model_files = $(sort $(wildcard $(ROOT)/tb/macros/*.v)) $(ROOT)/tb/cfr_icg_model.sv $(ROOT)/tb/cfr_icg_macro_model.sv
bench_files = $(addprefix $(ROOT)/tb/,cfr_tb_pkg.sv cfr_ring_host.sv cfr_stimulus.sv cfr_scoreboard.sv \
              evansite_cfr_tb.sv)

.PHONY: runs random-start assert-fault assert-fault-shadow assert-fault-port bench-fault bench-fault-busy \
        bench-fault-slot
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------
# plain: as sign-off builds it; assert: with --assert; bench: with
# --no-assert. The simulator evaluates the RTL's assertions unless told not
# to, so plain and assert both check them, and only the bench faults leave
# them out. Every build starts each variable without an initial value from
# +verilator+rand+reset at run time.
# $(call build_bench,DIR,FLAGS,TOP,FILES)
build_bench = mkdir -p $(1) && timeout 1200 verilator --binary --timing -j $(THREADS) --build-jobs $(THREADS) \
  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique $(2) \
  --top-module $(3) -Mdir $(1)/obj -o sim $(4) > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; echo "FAIL build of $(3) in $(1)"; exit 1; }

$(BENCH_DIR)/plain/obj/sim: $(rtl_files) $(model_files) $(bench_files)
	@$(call build_bench,$(BENCH_DIR)/plain,,evansite_cfr_tb,$(model_files) $(rtl_files) $(bench_files))

$(BENCH_DIR)/assert/obj/sim: $(rtl_files) $(model_files) $(bench_files)
	@$(call build_bench,$(BENCH_DIR)/assert,--assert,evansite_cfr_tb,$(model_files) $(rtl_files) $(bench_files))

$(BENCH_DIR)/bench/obj/sim: $(rtl_files) $(model_files) $(bench_files)
	@$(call build_bench,$(BENCH_DIR)/bench,--no-assert,evansite_cfr_tb,$(model_files) $(rtl_files) $(bench_files))

fault_files = $(ROOT)/tb/macros/fakeram7_128x64.v $(ROOT)/tb/cfr_icg_model.sv $(ROOT)/tb/cfr_icg_macro_model.sv $(RTL_DIR)/cfr_clock_gate.sv \
              $(RTL_DIR)/cfr_sram_128x64.sv $(RTL_DIR)/cfr_pulse_gen.sv $(ROOT)/tb/shadow_fault_tb.sv

$(BENCH_DIR)/fault/obj/sim: $(fault_files)
	@$(call build_bench,$(BENCH_DIR)/fault,--assert,shadow_fault_tb,$(fault_files))

$(BENCH_DIR)/port_fault/obj/sim: $(RTL_DIR)/cfr_config.sv $(ROOT)/tb/table_port_fault_tb.sv
	@$(call build_bench,$(BENCH_DIR)/port_fault,--assert,table_port_fault_tb,$^)

# A copy of cfr_config whose table port sees engine busy only from the third
# cycle after the plan-change pulse, for an assertion fault and a bench fault
late_busy = sed -e '/assign table_issue /s/~engine_busy/~(engine_busy \& (regen_count > 32'"'"'d3))/' \
  -e '/assign table_refuse /s/& engine_busy/\& (engine_busy \& (regen_count > 32'"'"'d3))/' \
  $(RTL_DIR)/cfr_config.sv > $(1)/cfr_config.sv && test "$$(diff $(RTL_DIR)/cfr_config.sv $(1)/cfr_config.sv | grep -c '^>')" -eq 2

$(BENCH_DIR)/port_fault_early/obj/sim: $(RTL_DIR)/cfr_config.sv $(ROOT)/tb/table_port_fault_tb.sv
	@mkdir -p $(BENCH_DIR)/port_fault_early && $(call late_busy,$(BENCH_DIR)/port_fault_early)
	@$(call build_bench,$(BENCH_DIR)/port_fault_early,--assert,table_port_fault_tb,\
	  $(BENCH_DIR)/port_fault_early/cfr_config.sv $(ROOT)/tb/table_port_fault_tb.sv)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes when the simulation ends cleanly and prints BENCH PASS.
# $(call bench_run,DIR,RUN,NAME,PLUSARGS)
bench_run = cd $(ROOT) && timeout 300 $(1)/obj/sim +test=$(2) $(4) > $(1)/$(2).$(3).log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1)/$(2).$(3).log; then echo "PASS $(2) $(3)"; \
  else echo "FAIL $(2) $(3): status $$status"; grep -m 5 -E 'ERROR|Error|Assertion' $(1)/$(2).$(3).log; exit 1; fi

# Every run once, from zero, as sign-off runs them
runs: $(BENCH_DIR)/$(RUN_BUILD)/obj/sim
	@failed=0; for run in $(RUNS); do \
	  ( $(call bench_run,$(BENCH_DIR)/$(RUN_BUILD),$$run,zero,+verilator+seed+1 $(period)) ) || failed=$$((failed + 1)); \
	done; echo "runs: $$failed failed"; test $$failed -eq 0

# Every run with the assertions, from random starts and from all ones
random-start: $(BENCH_DIR)/assert/obj/sim
	@failed=0; for run in $(RUNS); do \
	  for seed in $(SEEDS); do \
	    ( $(call bench_run,$(BENCH_DIR)/assert,$$run,seed$$seed,+verilator+rand+reset+2 +verilator+seed+$$seed $(period)) ) \
	      || failed=$$((failed + 1)); \
	  done; \
	  ( $(call bench_run,$(BENCH_DIR)/assert,$$run,ones,+verilator+rand+reset+1 $(period)) ) || failed=$$((failed + 1)); \
	done; echo "random-start: $$failed failed"; test $$failed -eq 0

# ----------------------------------------------------------------------------
# Assertion faults
# ----------------------------------------------------------------------------
# Each assertion must stay quiet before the first applied reset and fail
# exactly once on its fault after it.
# $(call fails_once,SIM,PLUSARGS,LOG,ASSERTION,TARGET,WHAT)
fails_once = cd $(ROOT) && ! timeout 60 $(1) $(2) +verilator+rand+reset+2 +verilator+seed+1 > $(3) 2>&1 \
  || { echo "FAIL $(5): $(6) passed"; exit 1; }; \
  test "$$(grep -c '$(4)' $(3))" -eq 1 || { tail -5 $(3); echo "FAIL $(5): $(4) did not fail once"; exit 1; }
# $(call passes,SIM,PLUSARGS,LOG,TARGET,WHAT)
passes = cd $(ROOT) && timeout 60 $(1) $(2) +verilator+rand+reset+2 +verilator+seed+1 > $(3) 2>&1 \
  || { tail -5 $(3); echo "FAIL $(4): $(5)"; exit 1; }

assert-fault: assert-fault-shadow assert-fault-port

# shadow_write_apart on an overlap of a pulse read and a shadow write
fault_dir = $(BENCH_DIR)/fault

assert-fault-shadow: $(fault_dir)/obj/sim
	@$(call passes,$(fault_dir)/obj/sim,+fault=before_reset,$(fault_dir)/before_reset.log,assert-fault,\
	  the assertion failed before the first applied reset)
	@$(call fails_once,$(fault_dir)/obj/sim,+fault=after_reset,$(fault_dir)/after_reset.log,shadow_write_apart,\
	  assert-fault,the overlap after reset)
	@echo "assert-fault: shadow_write_apart quiet before the first reset, failed once on the overlap after it"

# table_port_opens_with_ready on engine busy clearing a cycle after
# kernel-ready, on a copy of cfr_config whose port opens early, and on a
# port opening with kernel-ready clear without a failed engine read; the
# same opening after a failed read must pass (release 5.0)
port_fault_dir = $(BENCH_DIR)/port_fault
port_assertion = table_port_opens_with_ready

assert-fault-port: $(port_fault_dir)/obj/sim $(port_fault_dir)_early/obj/sim
	@$(call passes,$(port_fault_dir)/obj/sim,+fault=before_reset,$(port_fault_dir)/before_reset.log,assert-fault,\
	  the assertion failed before the first applied reset or the clean sequence failed)
	@$(call fails_once,$(port_fault_dir)/obj/sim,+fault=busy_late,$(port_fault_dir)/busy_late.log,$(port_assertion),\
	  assert-fault,engine busy clearing late)
	@$(call fails_once,$(port_fault_dir)_early/obj/sim,+fault=clean,$(port_fault_dir)_early/clean.log,$(port_assertion),\
	  assert-fault,the port opening early)
	@$(call passes,$(port_fault_dir)/obj/sim,+fault=failed_run,$(port_fault_dir)/failed_run.log,assert-fault,\
	  the port opening with kernel-ready clear after a failed engine read)
	@$(call fails_once,$(port_fault_dir)/obj/sim,+fault=ready_missing,$(port_fault_dir)/ready_missing.log,$(port_assertion),\
	  assert-fault,the port opening with kernel-ready clear and no failed read)
	@echo "assert-fault: table_port_opens_with_ready quiet before the first reset and after a failed run, failed once on late busy, once on the early port and once on a missing kernel-ready"

# ----------------------------------------------------------------------------
# Bench faults
# ----------------------------------------------------------------------------
# Each builds the bench without the RTL's assertions on a faulty copy of the
# RTL, so only the bench's own checks can fail, and one run must fail on it
# with the expected message while another passes.
# $(call fault_build,DIR)
fault_build = $(MAKE) --no-print-directory -f $(ROOT)/tb/Makefile BENCH_DIR=$(1) RTL_DIR=$(1)/rtl $(1)/bench/obj/sim

bench-fault: bench-fault-busy bench-fault-slot

# The table port of the copy sees engine busy only from the third cycle
# after the plan-change pulse, so an access right behind the command gets
# through. engine_access must fail on it and ring must not.
busy_fault_dir = $(BENCH_DIR)/bench_fault

bench-fault-busy:
	@rm -rf $(busy_fault_dir)/rtl && mkdir -p $(busy_fault_dir)/rtl && cp $(rtl_files) $(busy_fault_dir)/rtl/
	@$(call late_busy,$(busy_fault_dir)/rtl)
	@$(call fault_build,$(busy_fault_dir))
	@! ( $(call bench_run,$(busy_fault_dir)/bench,engine_access,zero,+verilator+seed+1) ) > /dev/null
	@grep -Eq 'ring: (write|read) of address 1[0-4][0-9A-Fa-f]{2} .* answered with opcode [89]' \
	  $(busy_fault_dir)/bench/engine_access.zero.log
	@( $(call bench_run,$(busy_fault_dir)/bench,ring,zero,+verilator+seed+1) ) > /dev/null
	@echo "bench-fault: engine_access failed on the late-busy table port, ring passed"

# The ring side of the copy starts an answer only after an idle output slot,
# so it lets the free pair behind every forwarded word pass. ring must fail
# on it with an answer late for its pair, and reset_both must not.
slot_fault_dir = $(BENCH_DIR)/slot_fault

bench-fault-slot:
	@rm -rf $(slot_fault_dir)/rtl && mkdir -p $(slot_fault_dir)/rtl && cp $(rtl_files) $(slot_fault_dir)/rtl/
	@sed -i '/assign answer_start /s/& ~sending_data/\& ~sending_data \& ~ring_out_valid/' $(slot_fault_dir)/rtl/cfr_ring_if.sv
	@test "$$(diff $(RTL_DIR)/cfr_ring_if.sv $(slot_fault_dir)/rtl/cfr_ring_if.sv | grep -c '^>')" -eq 1
	@$(call fault_build,$(slot_fault_dir))
	@! ( $(call bench_run,$(slot_fault_dir)/bench,ring,zero,+verilator+seed+1) ) > /dev/null
	@grep -Eq 'ring: answer to address [0-9A-Fa-f]{4} .* due by the pair at ring edge [0-9]+, the free pair at edge [0-9]+ passed' \
	  $(slot_fault_dir)/bench/ring.zero.log
	@( $(call bench_run,$(slot_fault_dir)/bench,reset_both,zero,+verilator+seed+1) ) > /dev/null
	@echo "bench-fault: ring failed on the answer that skips a free pair, reset_both passed"
