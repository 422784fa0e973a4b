# ============================================================================
# Makefile : reference model checks and test case generation
# ============================================================================

PYTHON ?= python3

export OPENBLAS_NUM_THREADS = 1
export OMP_NUM_THREADS      = 1
export PYTHONDONTWRITEBYTECODE = 1

.PHONY: check fault cases cases-check

# Fixed point against floating point, the table access rules and the
# output saturated flag
check:
	$(PYTHON) check_float.py
	$(PYTHON) check_access.py
	$(PYTHON) check_flag.py

# Each known wrong rule must make its check fail
fault:
	@for rule in twiddle window; do \
	  if $(PYTHON) check_float.py --fault $$rule > /dev/null; then \
	    echo "FAIL  float check passed with the $$rule fault"; exit 1; \
	  else \
	    echo "PASS  float check fails with the $$rule fault"; \
	  fi; \
	done
	@if $(PYTHON) check_access.py --fault open_port > /dev/null; then \
	  echo "FAIL  access check passed with the open_port fault"; exit 1; \
	else \
	  echo "PASS  access check fails with the open_port fault"; \
	fi
	@for rule in boundary clear_wins; do \
	  if $(PYTHON) check_flag.py --fault $$rule > /dev/null; then \
	    echo "FAIL  flag check passed with the $$rule fault"; exit 1; \
	  else \
	    echo "PASS  flag check fails with the $$rule fault"; \
	  fi; \
	done

# Test case files
cases:
	$(PYTHON) gen_cases.py

cases-check:
	$(PYTHON) gen_cases.py --check
