# ============================================================================
# Makefile : reference model checks and test case generation
# ============================================================================

PYTHON ?= python3

export OPENBLAS_NUM_THREADS = 1
export OMP_NUM_THREADS      = 1
export PYTHONDONTWRITEBYTECODE = 1

.PHONY: check fault cases cases-check

# Fixed point against floating point
check:
	$(PYTHON) check_float.py

# Each known wrong rule must make the float check fail
fault:
	@for rule in twiddle window; do \
	  if $(PYTHON) check_float.py --fault $$rule > /dev/null; then \
	    echo "FAIL  float check passed with the $$rule fault"; exit 1; \
	  else \
	    echo "PASS  float check fails with the $$rule fault"; \
	  fi; \
	done

# Test case files
cases:
	$(PYTHON) gen_cases.py

cases-check:
	$(PYTHON) gen_cases.py --check
