# ============================================================================
# eco.mk : patched tree, bench, faults and mutants of release 1.2
# ============================================================================
# Included by the top Makefile and run from the repository root.

ECO_CHANGE  ?= eco/peak_missed
ECO_TREE    ?= build/eco/tree
ECO_BUILD   ?= build/eco
ECO_THREADS ?= 8
ECO_JOBS    ?= 4

eco_change       = $(ECO_CHANGE)
eco_root         = $(abspath $(ECO_TREE))
eco_out          = $(abspath $(ECO_BUILD))
eco_job_threads  = $(shell echo $$(( $(ECO_THREADS) / $(ECO_JOBS) > 0 ? $(ECO_THREADS) / $(ECO_JOBS) : 1 )))
eco_runs         = $(shell sed -n 's/.*"+test=\([a-z_]*\)".*/\1/p' $(eco_change)/design.json)
eco_short_runs   = peak_missed peaks
eco_mutant_runs  = peak_missed $(filter-out peak_missed,$(eco_runs))
eco_tb           = $(MAKE) --no-print-directory -f tb/Makefile ROOT=$(eco_root)
eco_self         = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Patch output that is not a clean apply
eco_unclean = offset|fuzz|FAILED|reject|Reversed|malformed|Only garbage

.PHONY: eco-tree eco-bench eco-bench-short eco-faults eco-mutants

# ----------------------------------------------------------------------------
# Patched tree
# ----------------------------------------------------------------------------
# The committed rtl/, tb/ and case files with the change applied. Files whose
# content is unchanged keep their dates, so the bench builds redo only on a
# real change.
eco-tree:
	@rm -rf $(eco_out)/stage && mkdir -p $(eco_out)/stage
	@git archive HEAD rtl tb tests/cases | tar -x -C $(eco_out)/stage
	@cd $(eco_out)/stage && patch -p1 -F0 -N --no-backup-if-mismatch \
	  < $(CURDIR)/$(eco_change)/peak_missed.patch > $(eco_out)/stage.log 2>&1 \
	  && ! grep -Eq '$(eco_unclean)' $(eco_out)/stage.log \
	  || { cat $(eco_out)/stage.log; echo "FAIL eco-tree: $(eco_change)/peak_missed.patch does not apply cleanly"; exit 1; }
	@mkdir -p $(eco_root) && rsync -rc --delete $(eco_out)/stage/ $(eco_root)/
	@rm -rf $(eco_out)/stage $(eco_out)/stage.log
	@echo "eco-tree: $(ECO_TREE) holds HEAD's rtl, tb and cases with $(eco_change)/peak_missed.patch"

# ----------------------------------------------------------------------------
# Bench on the patched RTL
# ----------------------------------------------------------------------------
# Every run of design.json from zero, then from random starts and all ones
# with the assertions, as tb/Makefile runs the unpatched bench
eco-bench: eco-tree
	@$(eco_tb) BENCH_DIR=$(eco_out)/bench THREADS=$(ECO_THREADS) RUNS="$(eco_runs)" runs random-start

eco-bench-short: eco-tree
	@$(eco_tb) BENCH_DIR=$(eco_out)/bench THREADS=$(ECO_THREADS) RUNS="$(eco_short_runs)" runs

# ----------------------------------------------------------------------------
# Fault tests
# ----------------------------------------------------------------------------
# Each check fault is a patch in $(eco_change)/faults applied on the patched
# tree: PATCH BUILD FAILING_RUN PASSING_RUN, and the message the failing run
# must print. A bench build leaves the RTL's assertions out, so only the
# bench's checks can fail. An assert build must fail its assertion exactly
# once, from a random start.
eco_faults = dropped blocked bit3 ring_reset core_reset own_clear read model event_wins follows_rule

eco_fault_dropped         = dropped_not_set bench peaks ring
eco_expect_dropped        = after dropped peaks: peak-missed bit should be 1
eco_fault_blocked         = blocked_not_set bench peak_missed peaks
eco_expect_blocked        = after a blocked peak alone: peak-missed bit should be 1
eco_fault_bit3            = bit3_clears bench peak_missed reset_both
eco_expect_bit3           = after a write of bit 3 alone: peak-missed bit should be 1
eco_fault_ring_reset      = ring_reset_clears bench peak_missed peaks
eco_expect_ring_reset     = after a ring reset: peak-missed bit should be 1
eco_fault_core_reset      = reset_keeps bench peak_missed ring
eco_expect_core_reset     = after rst_n: peak-missed bit should be 0
eco_fault_own_clear       = clear_never bench peaks ring
eco_expect_own_clear      = after its own clear: peak-missed bit should be 0
eco_fault_read            = read_clears bench peak_missed ring
eco_expect_read           = read a second time: peak-missed bit should be 1
eco_fault_model           = dropped_not_set bench workload ring
eco_expect_model          = peak-missed bit 0, the model allows
eco_fault_event_wins      = clear_wins assert peak_missed ring
eco_expect_event_wins     = peak_missed_event_wins
eco_fault_follows_rule    = blocked_not_set assert peak_missed ring
eco_expect_follows_rule   = peak_missed_follows_rule

eco_fault_builds = $(sort $(foreach fault,$(eco_faults),$(word 1,$(eco_fault_$(fault))).$(word 2,$(eco_fault_$(fault)))))

# $(call eco_sim_run,SIM,RUN,PLUSARGS,LOG): status 0 and BENCH PASS
eco_sim_run = cd $(eco_root) && timeout 300 $(1) +test=$(2) $(3) > $(4) 2>&1 && grep -q '^BENCH PASS' $(4)

# $(call eco_make_fault_build,PATCH.BUILD)
define eco_make_fault_build
eco-fault-build-$(1):
	@rm -rf $(eco_out)/faults/$(1) && mkdir -p $(eco_out)/faults/$(1)/tree && cp -r $(eco_root)/rtl $(eco_out)/faults/$(1)/tree/
	@cd $(eco_out)/faults/$(1)/tree && patch -p1 -F0 -N --no-backup-if-mismatch \
	  < $(CURDIR)/$(eco_change)/faults/$(basename $(1)).patch > ../patch.log 2>&1 \
	  && ! grep -Eq '$(eco_unclean)' ../patch.log \
	  || { cat $(eco_out)/faults/$(1)/patch.log; echo "FAIL eco-faults: $(basename $(1)).patch does not apply cleanly"; exit 1; }
	@$(eco_tb) BENCH_DIR=$(eco_out)/faults/$(1) RTL_DIR=$(eco_out)/faults/$(1)/tree/rtl THREADS=$(eco_job_threads) \
	  $(eco_out)/faults/$(1)/$(subst .,,$(suffix $(1)))/obj/sim
endef

# $(call eco_make_fault,FAULT,PATCH,BUILD,FAILING_RUN,PASSING_RUN)
define eco_make_fault
eco-fault-$(1): eco-fault-build-$(2).$(3)
	@sim=$(eco_out)/faults/$(2).$(3)/$(3)/obj/sim; log=$(eco_out)/faults/$(1).$(4).log; \
	if [ $(3) = assert ]; then args="+verilator+rand+reset+2 +verilator+seed+1"; else args="+verilator+seed+1"; fi; \
	if ( $(call eco_sim_run,$$$$sim,$(4),$$$$args,$$$$log) ); then echo "FAIL eco-faults: $(1), $(4) passed on $(2)"; exit 1; fi; \
	if [ $(3) = assert ]; then \
	  test "$$$$(grep -cF '$(eco_expect_$(1))' $$$$log)" -eq 1 \
	    || { tail -5 $$$$log; echo "FAIL eco-faults: $(1), $(eco_expect_$(1)) did not fail once in $(4)"; exit 1; }; \
	else \
	  grep -qF '$(eco_expect_$(1))' $$$$log \
	    || { grep -m 5 -E 'ERROR|Error' $$$$log; echo "FAIL eco-faults: $(1), $(4) failed without '$(eco_expect_$(1))'"; exit 1; }; \
	fi; \
	log=$(eco_out)/faults/$(1).$(5).log; \
	( $(call eco_sim_run,$$$$sim,$(5),$$$$args,$$$$log) ) \
	  || { grep -m 5 -E 'ERROR|Error' $$$$log; echo "FAIL eco-faults: $(1), $(5) failed on $(2)"; exit 1; }
	@echo "eco-faults: $(1): $(4) failed on $(2) ($(3) build) with '$(eco_expect_$(1))', $(5) passed"
endef

$(foreach build,$(eco_fault_builds),$(eval $(call eco_make_fault_build,$(build))))
eco_fault_part = $(word $(2),$(eco_fault_$(1)))
$(foreach f,$(eco_faults),$(eval $(call eco_make_fault,$(f),$(call eco_fault_part,$(f),1),$(call eco_fault_part,$(f),2),$(call eco_fault_part,$(f),3),$(call eco_fault_part,$(f),4))))

.PHONY: $(addprefix eco-fault-,$(eco_faults)) $(addprefix eco-fault-build-,$(eco_fault_builds))

eco-faults: eco-tree
	@$(eco_self) -j$(ECO_JOBS) $(addprefix eco-fault-,$(eco_faults))
	@echo "eco-faults: $(words $(eco_faults)) faults, each failed with its message"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Mutants of the new lines in $(eco_change)/mutants.txt, each built without
# the assertions and run until a run fails. Verdicts go to
# $(ECO_BUILD)/mutants/verdicts.txt.
eco-mutants: eco-tree
	@$(eco_change)/mutants.sh $(eco_change)/mutants.txt $(eco_root) $(eco_out)/mutants $(ECO_JOBS) \
	  $(eco_job_threads) $(eco_mutant_runs)
