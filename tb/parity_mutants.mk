# ============================================================================
# parity_mutants.mk : mutants of the table parity RTL
# ============================================================================
# Included by the top Makefile and run from the repository root.

PARITY_MUTANTS_BUILD   ?= build/parity_mutants
PARITY_MUTANTS_JOBS    ?= 8
PARITY_MUTANTS_THREADS ?= 4
PARITY_MUTANTS_TIMEOUT ?= 60

parity_mutants_dir  = tb/parity_mutants
parity_mutants_out  = $(abspath $(PARITY_MUTANTS_BUILD))
parity_mutants_runs = parity parity_engine

.PHONY: parity-mutants parity-mutants-fault

# ----------------------------------------------------------------------------
# Instrumented build and runs
# ----------------------------------------------------------------------------
# $(call parity_mutants_check,LIST,OUT): every mutant of LIST in one
# instrumented RTL copy under OUT, one bench build without the assertions,
# the unmutated runs, then the runs of each mutant
define parity_mutants_check
rm -rf $(2) && mkdir -p $(2) \
  && python3 $(parity_mutants_dir)/instrument.py $(1) rtl $(2)/rtl --readme tb/README.rst --table $(2)/mutants.tsv \
  && $(MAKE) --no-print-directory -f tb/Makefile -f $(parity_mutants_dir)/build.mk BENCH_DIR=$(2) RTL_DIR=$(2)/rtl \
       THREADS=$(PARITY_MUTANTS_THREADS) $(2)/bench/obj/sim \
  && python3 $(parity_mutants_dir)/run.py $(2)/mutants.tsv $(2)/bench/obj/sim $(2)/runs --root $(CURDIR) \
       --jobs $(PARITY_MUTANTS_JOBS) --timeout $(PARITY_MUTANTS_TIMEOUT) --runs "$(parity_mutants_runs)"
endef

parity-mutants:
	@start=$$(date +%s); \
	$(call parity_mutants_check,$(parity_mutants_dir)/mutants.txt,$(parity_mutants_out)/mutants) \
	  || { echo "FAIL parity-mutants"; exit 1; }; \
	echo "parity-mutants: $$(( $$(date +%s) - start )) s in all"

# ----------------------------------------------------------------------------
# Fault tests
# ----------------------------------------------------------------------------
# Each list in faults/ must stop the check with its own message: a text
# found on no line, a text found twice on its line, a listed mutant with no
# reason, and a killed mutant that the list expects to survive.
parity_mutants_fault_out = $(parity_mutants_out)/faults

parity_mutants_faults = missing twice no_reason wrong_verdict
parity_mutants_expect_missing       = found 0 times
parity_mutants_expect_twice         = found 2 times
parity_mutants_expect_no_reason     = listed mutants without a reason
parity_mutants_expect_wrong_verdict = 1 verdicts not as expected

parity-mutants-fault:
	@for fault in $(parity_mutants_faults); do \
	  case $$fault in \
	    missing)       expect='$(parity_mutants_expect_missing)' ;; \
	    twice)         expect='$(parity_mutants_expect_twice)' ;; \
	    no_reason)     expect='$(parity_mutants_expect_no_reason)' ;; \
	    wrong_verdict) expect='$(parity_mutants_expect_wrong_verdict)' ;; \
	  esac; \
	  log=$(parity_mutants_fault_out)/$$fault.log; mkdir -p $(parity_mutants_fault_out); \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) parity-mutants-one \
	       PARITY_MUTANTS_LIST=$(parity_mutants_dir)/faults/$$fault.txt \
	       PARITY_MUTANTS_ONE=$(parity_mutants_fault_out)/$$fault > $$log 2>&1; then \
	    echo "FAIL parity-mutants-fault: the check passed on faults/$$fault.txt"; exit 1; \
	  fi; \
	  grep -qF "$$expect" $$log || { tail -5 $$log; echo "FAIL parity-mutants-fault: $$fault failed without '$$expect'"; exit 1; }; \
	  echo "parity-mutants-fault: $$fault failed with '$$expect'"; \
	done

.PHONY: parity-mutants-one
parity-mutants-one:
	@$(call parity_mutants_check,$(PARITY_MUTANTS_LIST),$(PARITY_MUTANTS_ONE))
