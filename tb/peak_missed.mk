# ============================================================================
# peak_missed.mk : fault tests and mutants of the peak-missed flag
# ============================================================================
# Included by the top Makefile and run from the repository root.

FLAG_BUILD   ?= build/peak_missed
FLAG_THREADS ?= 8
FLAG_JOBS    ?= 4

flag_dir         = tb/peak_missed
flag_root        = $(CURDIR)
flag_out         = $(abspath $(FLAG_BUILD))
flag_job_threads = $(shell echo $$(( $(FLAG_THREADS) / $(FLAG_JOBS) > 0 ? $(FLAG_THREADS) / $(FLAG_JOBS) : 1 )))
flag_runs        = $(shell sed -n 's/.*"+test=\([a-z_]*\)".*/\1/p' design.json)
flag_mutant_runs = peak_missed $(filter-out peak_missed,$(flag_runs))
flag_tb          = $(MAKE) --no-print-directory -f tb/Makefile
flag_self        = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Patch output that is not a clean apply
flag_unclean = offset|fuzz|FAILED|reject|Reversed|malformed|Only garbage

.PHONY: peak-missed-faults peak-missed-mutants

# ----------------------------------------------------------------------------
# Fault tests
# ----------------------------------------------------------------------------
# Each check fault is a patch in $(flag_dir)/faults applied on a copy of
# the tree: PATCH BUILD FAILING_RUN PASSING_RUN, and the message the failing run
# must print. A bench build leaves the RTL's assertions out, so only the
# bench's checks can fail. An assert build must fail its assertion exactly
# once, from a random start.
flag_faults = dropped blocked bit3 ring_reset core_reset own_clear read model event_wins follows_rule

flag_fault_dropped         = dropped_not_set bench peaks ring
flag_expect_dropped        = after dropped peaks: peak-missed bit should be 1
flag_fault_blocked         = blocked_not_set bench peak_missed peaks
flag_expect_blocked        = after a blocked peak alone: peak-missed bit should be 1
flag_fault_bit3            = bit3_clears bench peak_missed reset_both
flag_expect_bit3           = after a write of bit 3 alone: peak-missed bit should be 1
flag_fault_ring_reset      = ring_reset_clears bench peak_missed peaks
flag_expect_ring_reset     = after a ring reset: peak-missed bit should be 1
flag_fault_core_reset      = reset_keeps bench peak_missed ring
flag_expect_core_reset     = after rst_n: peak-missed bit should be 0
flag_fault_own_clear       = clear_never bench peaks ring
flag_expect_own_clear      = after its own clear: peak-missed bit should be 0
flag_fault_read            = read_clears bench peak_missed ring
flag_expect_read           = read a second time: peak-missed bit should be 1
flag_fault_model           = dropped_not_set bench workload ring
flag_expect_model          = peak-missed bit 0, the model allows
flag_fault_event_wins      = clear_wins assert peak_missed ring
flag_expect_event_wins     = peak_missed_event_wins
flag_fault_follows_rule    = blocked_not_set assert peak_missed ring
flag_expect_follows_rule   = peak_missed_follows_rule

flag_fault_builds = $(sort $(foreach fault,$(flag_faults),$(word 1,$(flag_fault_$(fault))).$(word 2,$(flag_fault_$(fault)))))

# $(call flag_sim_run,SIM,RUN,PLUSARGS,LOG): status 0 and BENCH PASS
flag_sim_run = cd $(flag_root) && timeout 300 $(1) +test=$(2) $(3) > $(4) 2>&1 && grep -q '^BENCH PASS' $(4)

# $(call flag_make_fault_build,PATCH.BUILD)
define flag_make_fault_build
flag-fault-build-$(1):
	@rm -rf $(flag_out)/faults/$(1) && mkdir -p $(flag_out)/faults/$(1)/tree && cp -r $(flag_root)/rtl $(flag_out)/faults/$(1)/tree/
	@cd $(flag_out)/faults/$(1)/tree && patch -p1 -F0 -N --no-backup-if-mismatch \
	  < $(CURDIR)/$(flag_dir)/faults/$(basename $(1)).patch > ../patch.log 2>&1 \
	  && ! grep -Eq '$(flag_unclean)' ../patch.log \
	  || { cat $(flag_out)/faults/$(1)/patch.log; echo "FAIL peak-missed-faults: $(basename $(1)).patch does not apply cleanly"; exit 1; }
	@$(flag_tb) BENCH_DIR=$(flag_out)/faults/$(1) RTL_DIR=$(flag_out)/faults/$(1)/tree/rtl THREADS=$(flag_job_threads) \
	  $(flag_out)/faults/$(1)/$(subst .,,$(suffix $(1)))/obj/sim
endef

# $(call flag_make_fault,FAULT,PATCH,BUILD,FAILING_RUN,PASSING_RUN)
define flag_make_fault
flag-fault-$(1): flag-fault-build-$(2).$(3)
	@sim=$(flag_out)/faults/$(2).$(3)/$(3)/obj/sim; log=$(flag_out)/faults/$(1).$(4).log; \
	if [ $(3) = assert ]; then args="+verilator+rand+reset+2 +verilator+seed+1"; else args="+verilator+seed+1"; fi; \
	if ( $(call flag_sim_run,$$$$sim,$(4),$$$$args,$$$$log) ); then echo "FAIL peak-missed-faults: $(1), $(4) passed on $(2)"; exit 1; fi; \
	if [ $(3) = assert ]; then \
	  test "$$$$(grep -cF '$(flag_expect_$(1))' $$$$log)" -eq 1 \
	    || { tail -5 $$$$log; echo "FAIL peak-missed-faults: $(1), $(flag_expect_$(1)) did not fail once in $(4)"; exit 1; }; \
	else \
	  grep -qF '$(flag_expect_$(1))' $$$$log \
	    || { grep -m 5 -E 'ERROR|Error' $$$$log; echo "FAIL peak-missed-faults: $(1), $(4) failed without '$(flag_expect_$(1))'"; exit 1; }; \
	fi; \
	log=$(flag_out)/faults/$(1).$(5).log; \
	( $(call flag_sim_run,$$$$sim,$(5),$$$$args,$$$$log) ) \
	  || { grep -m 5 -E 'ERROR|Error' $$$$log; echo "FAIL peak-missed-faults: $(1), $(5) failed on $(2)"; exit 1; }
	@echo "peak-missed-faults: $(1): $(4) failed on $(2) ($(3) build) with '$(flag_expect_$(1))', $(5) passed"
endef

$(foreach build,$(flag_fault_builds),$(eval $(call flag_make_fault_build,$(build))))
flag_fault_part = $(word $(2),$(flag_fault_$(1)))
$(foreach f,$(flag_faults),$(eval $(call flag_make_fault,$(f),$(call flag_fault_part,$(f),1),$(call flag_fault_part,$(f),2),$(call flag_fault_part,$(f),3),$(call flag_fault_part,$(f),4))))

.PHONY: $(addprefix flag-fault-,$(flag_faults)) $(addprefix flag-fault-build-,$(flag_fault_builds))

peak-missed-faults:
	@$(flag_self) -j$(FLAG_JOBS) $(addprefix flag-fault-,$(flag_faults))
	@echo "peak-missed-faults: $(words $(flag_faults)) faults, each failed with its message"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Mutants of the new lines in $(flag_dir)/mutants.txt, each built without
# the assertions and run until a run fails. Verdicts go to
# $(FLAG_BUILD)/mutants/verdicts.txt.
peak-missed-mutants:
	@$(flag_dir)/mutants.sh $(flag_dir)/mutants.txt $(flag_root) $(flag_out)/mutants $(FLAG_JOBS) \
	  $(flag_job_threads) $(flag_mutant_runs)
