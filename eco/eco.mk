# ============================================================================
# eco.mk : patched tree, bench, faults and mutants of an ECO
# ============================================================================
# Included by the top Makefile and run from the repository root. The
# change's folder holds its patch NAME.patch, design.json and
# design_1200.json, faults/ with faults.mk (the table of its fault tests),
# and mutants.sh with mutants.txt.

ECO_CHANGE  ?=
ECO_BUILD   ?= build/eco
ECO_TREE    ?= $(ECO_BUILD)/tree
ECO_THREADS ?= 4
ECO_JOBS    ?= 4

eco_change      = $(ECO_CHANGE)
eco_patch       = $(eco_change)/$(notdir $(eco_change)).patch
eco_root        = $(abspath $(ECO_TREE))
eco_out         = $(abspath $(ECO_BUILD))
eco_job_threads = $(shell echo $$(( $(ECO_THREADS) / $(ECO_JOBS) > 0 ? $(ECO_THREADS) / $(ECO_JOBS) : 1 )))
eco_runs        = $(shell sed -n 's/.*"+test=\([a-z_]*\)".*/\1/p' $(eco_change)/design.json)
eco_grade_ns    = $(shell sed -n '0,/"period_ns"/s/.*"period_ns": *\([0-9.]*\).*/\1/p' $(eco_change)/design_1200.json)
eco_own_run     = $(notdir $(eco_change))
eco_short_runs  = $(eco_own_run) workload
eco_mutant_runs = $(eco_own_run) $(filter-out $(eco_own_run),$(eco_runs))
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
	@test -n "$(eco_change)" || { echo "FAIL eco-tree: no change is pending; name one with ECO_CHANGE=eco/NAME"; exit 1; }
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
# the patched RTL. The change's faults/faults.mk lists them in eco_faults,
# each as eco_fault_NAME = PATCH BUILD FAILING_RUN PASSING_RUN with the
# message eco_expect_NAME that the failing run must print. A bench build
# leaves the RTL's assertions out, so only the bench's checks can fail, and
# runs from zero. An assert build runs from a random start and must fail
# its assertion exactly once.
eco_faults ?=
-include $(if $(eco_change),$(eco_change)/faults/faults.mk)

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
	@test -n "$(strip $(eco_faults))" || { echo "FAIL eco-faults: $(eco_change)/faults/faults.mk lists no fault"; exit 1; }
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

# ----------------------------------------------------------------------------
# Fault tests without a pending change
# ----------------------------------------------------------------------------
# The tree must refuse a missing change and a patch that does not apply
# cleanly: here one whose context names a line that rtl/evansite_cfr.sv
# lacks.
eco_tree_faults = $(ECO_BUILD)/tree_faults
eco_bad_change  = $(eco_tree_faults)/bad_context

.PHONY: eco-tree-faults

eco-tree-faults:
	@rm -rf $(eco_tree_faults) && mkdir -p $(eco_bad_change)
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-tree ECO_CHANGE= \
	  ECO_BUILD=$(eco_tree_faults) > $(eco_tree_faults)/none.log 2>&1
	grep -q 'no change is pending' $(eco_tree_faults)/none.log
	printf '%s\n' '--- a/rtl/evansite_cfr.sv' '+++ b/rtl/evansite_cfr.sv' '@@ -1,3 +1,3 @@' \
	  ' // no such line' '-// nor this one' '+// changed' ' // nor the last' > $(eco_bad_change)/bad_context.patch
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-tree ECO_CHANGE=$(eco_bad_change) \
	  ECO_BUILD=$(eco_tree_faults) > $(eco_tree_faults)/bad_context.log 2>&1
	grep -q 'Hunk #1 FAILED' $(eco_tree_faults)/bad_context.log
	grep -q 'bad_context.patch does not apply cleanly' $(eco_tree_faults)/bad_context.log
	test ! -e $(eco_tree_faults)/tree
	@echo "eco-tree-faults: the tree refused a missing change and a patch that does not apply"
