# ============================================================================
# eco.mk : patched tree, bench, faults and mutants of an ECO
# ============================================================================
# Included by the top Makefile and run from the repository root.

ECO_CHANGE  ?= eco/output_saturated
ECO_TREE    ?= build/eco/tree
ECO_BUILD   ?= build/eco
ECO_THREADS ?= 4
ECO_JOBS    ?= 4

eco_change      = $(ECO_CHANGE)
eco_patch       = $(eco_change)/$(notdir $(eco_change)).patch
eco_root        = $(abspath $(ECO_TREE))
eco_out         = $(abspath $(ECO_BUILD))
eco_job_threads = $(shell echo $$(( $(ECO_THREADS) / $(ECO_JOBS) > 0 ? $(ECO_THREADS) / $(ECO_JOBS) : 1 )))
eco_runs        = $(shell sed -n 's/.*"+test=\([a-z_]*\)".*/\1/p' $(eco_change)/design.json)
eco_grade_ns    = $(shell sed -n '0,/"period_ns"/s/.*"period_ns": *\([0-9.]*\).*/\1/p' $(eco_change)/design_1200.json)
eco_short_runs  = output_saturated workload
eco_mutant_runs = output_saturated $(filter-out output_saturated,$(eco_runs))
eco_self        = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# The tree's own tb/Makefile, which holds every simulator call
eco_tb = $(MAKE) --no-print-directory -f $(eco_root)/tb/Makefile ROOT=$(eco_root)

# Patch output that is not a clean apply
eco_unclean = offset|fuzz|FAILED|reject|Reversed|malformed|Only garbage

.PHONY: eco-tree eco-bench eco-bench-grade eco-bench-short eco-faults eco-mutants

# ----------------------------------------------------------------------------
# Patched tree
# ----------------------------------------------------------------------------
# The committed rtl/, tb/, model/ and case files with the change applied.
# Files whose content is unchanged keep their dates, so the bench builds
# redo only on a real change.
eco-tree:
	@test -f $(eco_patch) || { echo "FAIL eco-tree: no patch $(eco_patch)"; exit 1; }
	@rm -rf $(eco_out)/stage && mkdir -p $(eco_out)/stage
	@git archive HEAD rtl tb model tests/cases | tar -x -C $(eco_out)/stage
	@cd $(eco_out)/stage && patch -p1 -F0 -N --no-backup-if-mismatch \
	  < $(CURDIR)/$(eco_patch) > $(eco_out)/stage.log 2>&1 \
	  && ! grep -Eq '$(eco_unclean)' $(eco_out)/stage.log \
	  || { cat $(eco_out)/stage.log; echo "FAIL eco-tree: $(eco_patch) does not apply cleanly"; exit 1; }
	@mkdir -p $(eco_root) && rsync -rc --delete $(eco_out)/stage/ $(eco_root)/
	@rm -rf $(eco_out)/stage $(eco_out)/stage.log
	@echo "eco-tree: $(ECO_TREE) holds HEAD's rtl, tb, model and cases with $(eco_patch)"

# ----------------------------------------------------------------------------
# Bench on the patched tree
# ----------------------------------------------------------------------------
# Every run of the change's design file from zero, then from random starts
# and all ones with the assertions, at the base period and at the grade's
eco-bench: eco-tree
	@$(eco_tb) BENCH_DIR=$(eco_out)/bench THREADS=$(ECO_THREADS) RUNS="$(eco_runs)" runs random-start

eco-bench-grade: eco-tree
	@test -n "$(eco_grade_ns)" || { echo "FAIL eco-bench-grade: no clock period in $(eco_change)/design_1200.json"; exit 1; }
	@echo "eco-bench-grade: clk at $(eco_grade_ns) ns"
	@$(eco_tb) BENCH_DIR=$(eco_out)/bench_1200 THREADS=$(ECO_THREADS) RUNS="$(eco_runs)" PERIOD_NS=$(eco_grade_ns) \
	  runs random-start

eco-bench-short: eco-tree
	@$(eco_tb) BENCH_DIR=$(eco_out)/bench THREADS=$(ECO_THREADS) RUNS="$(eco_short_runs)" runs

# ----------------------------------------------------------------------------
# Fault tests
# ----------------------------------------------------------------------------
# Each check fault is a patch in $(eco_change)/faults applied on a copy of
# the patched RTL: PATCH BUILD FAILING_RUN PASSING_RUN, and the message the
# failing run must print. A bench build leaves the RTL's assertions out, so
# only the bench's checks can fail, and runs from zero. An assert build
# runs from a random start and must fail its assertion exactly once.
eco_faults = lane1_q set_at_full_scale invalid_sets clear_wins read_after_event read_clears bit4_clears \
             clear_ignores_cancel clear_never ring_reset_clears ring_reset_loses_event reset_keeps model \
             event_wins follows_rule cancel_rule

eco_fault_lane1_q               = lane1_q_not_set bench output_saturated ring
eco_expect_lane1_q              = after lane 1 Q at 32768: output-saturated bit should be 1
eco_fault_set_at_full_scale     = set_at_full_scale bench output_saturated ring
eco_expect_set_at_full_scale    = after lane 0 I at 32767: output-saturated bit should be 0
eco_fault_invalid_sets          = invalid_sets bench output_saturated ring
eco_expect_invalid_sets         = after a pair with out_valid low and a difference past full scale: output-saturated bit should be 0
eco_fault_clear_wins            = clear_wins bench output_saturated ring
eco_expect_clear_wins           = set and clear in one cycle:
eco_fault_read_after_event      = read_after_event bench output_saturated ring
eco_expect_read_after_event     = read in the cycle of an event:
eco_fault_read_clears           = read_clears bench output_saturated reset_both
eco_expect_read_clears          = read a second time: output-saturated bit should be 1
eco_fault_bit4_clears           = bit4_clears bench output_saturated ring
eco_expect_bit4_clears          = after a write of 0x10: output-saturated bit should be 1
eco_fault_clear_ignores_cancel  = clear_ignores_cancel bench output_saturated ring
eco_expect_clear_ignores_cancel = cut by a ring reset: bits 4 and 5 should be cleared together or kept together
eco_fault_clear_never           = clear_never bench output_saturated ring
eco_expect_clear_never          = after its own clear: output-saturated bit should be 0
eco_fault_ring_reset_clears     = ring_reset_clears bench output_saturated peaks
eco_expect_ring_reset_clears    = after a ring reset: output-saturated bit should be 1
eco_fault_ring_reset_loses_event  = ring_reset_loses_event bench output_saturated peaks
eco_expect_ring_reset_loses_event = after an event during a ring reset: output-saturated bit should be 1
eco_fault_reset_keeps           = reset_keeps bench output_saturated ring
eco_expect_reset_keeps          = after rst_n: output-saturated bit should be 0
eco_fault_model                 = never_set bench workload ring
eco_expect_model                = output-saturated bit 0, the model allows
eco_fault_event_wins            = clear_wins assert output_saturated ring
eco_expect_event_wins           = output_saturated_event_wins
eco_fault_follows_rule          = read_clears assert output_saturated ring
eco_expect_follows_rule         = output_saturated_follows_rule
eco_fault_cancel_rule           = clear_ignores_cancel assert output_saturated ring
eco_expect_cancel_rule          = output_saturated_follows_rule

eco_fault_builds = $(sort $(foreach fault,$(eco_faults),$(word 1,$(eco_fault_$(fault))).$(word 2,$(eco_fault_$(fault)))))
eco_fault_part   = $(word $(2),$(eco_fault_$(1)))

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

# $(call eco_fault_run,PATCH.BUILD,RUN): the run from zero on a bench build,
# from seed 1 and from all ones on an assert build
eco_fault_run = $(eco_tb) BENCH_DIR=$(eco_out)/faults/$(1) RTL_DIR=$(eco_out)/faults/$(1)/tree/rtl \
  THREADS=$(eco_job_threads) RUNS=$(2) $(if $(filter %.assert,$(1)),SEEDS=1 random-start,RUN_BUILD=bench runs)

# $(call eco_fault_log,PATCH.BUILD,RUN)
eco_fault_log = $(eco_out)/faults/$(1)/$(subst .,,$(suffix $(1)))/$(2).$(if $(filter %.assert,$(1)),seed1,zero).log

# $(call eco_make_fault,FAULT,PATCH,BUILD,FAILING_RUN,PASSING_RUN)
define eco_make_fault
eco-fault-$(1): eco-fault-build-$(2).$(3)
	@if $(call eco_fault_run,$(2).$(3),$(4)) > $(eco_out)/faults/$(1).$(4).out 2>&1; then \
	  echo "FAIL eco-faults: $(1), $(4) passed on $(2)"; exit 1; fi
	@if [ $(3) = assert ]; then \
	  test "$$$$(grep -cF '$(eco_expect_$(1))' $(call eco_fault_log,$(2).$(3),$(4)))" -eq 1 \
	    || { tail -5 $(call eco_fault_log,$(2).$(3),$(4)); echo "FAIL eco-faults: $(1), $(eco_expect_$(1)) did not fail once in $(4)"; exit 1; }; \
	else \
	  grep -qF '$(eco_expect_$(1))' $(call eco_fault_log,$(2).$(3),$(4)) \
	    || { grep -m 5 -E 'ERROR|Error' $(call eco_fault_log,$(2).$(3),$(4)); \
	         echo "FAIL eco-faults: $(1), $(4) failed without '$(eco_expect_$(1))'"; exit 1; }; \
	fi
	@$(call eco_fault_run,$(2).$(3),$(5)) > $(eco_out)/faults/$(1).$(5).out 2>&1 \
	  || { cat $(eco_out)/faults/$(1).$(5).out; echo "FAIL eco-faults: $(1), $(5) failed on $(2)"; exit 1; }
	@echo "eco-faults: $(1): $(4) failed on $(2) ($(3) build) with '$(eco_expect_$(1))', $(5) passed"
endef

$(foreach build,$(eco_fault_builds),$(eval $(call eco_make_fault_build,$(build))))
$(foreach f,$(eco_faults),$(eval $(call eco_make_fault,$(f),$(call eco_fault_part,$(f),1),$(call eco_fault_part,$(f),2),$(call eco_fault_part,$(f),3),$(call eco_fault_part,$(f),4))))

.PHONY: $(addprefix eco-fault-,$(eco_faults)) $(addprefix eco-fault-build-,$(eco_fault_builds))

eco-faults: eco-tree
	@$(eco_self) -j$(ECO_JOBS) $(addprefix eco-fault-,$(eco_faults))
	@echo "eco-faults: $(words $(eco_faults)) faults, each failed with its message"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Mutants of the change's RTL lines in $(eco_change)/mutants.txt, each built
# without the assertions and run until a run fails. Verdicts go to
# $(ECO_BUILD)/mutants/verdicts.txt.
eco-mutants: eco-tree
	@$(eco_change)/mutants.sh $(eco_change)/mutants.txt $(eco_root) $(eco_out)/mutants $(ECO_JOBS) \
	  $(eco_job_threads) $(eco_mutant_runs)
