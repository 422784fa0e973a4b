# ============================================================================
# Makefile : reference model checks and test case generation
# ============================================================================

PYTHON ?= python3

export OPENBLAS_NUM_THREADS = 1
export OMP_NUM_THREADS      = 1
export PYTHONDONTWRITEBYTECODE = 1

.PHONY: check fault cases cases-check

PARITY_FAULTS = code inject_low inject_high enable enable_edge held_word write_word \
                capture_order clear_wins capture_held own_bit failed_swap regen_written \
                repeat_pass no_restart port_closed

# Fixed point against floating point, the table access rules, the output
# saturated flag and table parity
check:
	$(PYTHON) check_float.py
	$(PYTHON) check_access.py
	$(PYTHON) check_flag.py
	$(PYTHON) check_parity.py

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
	@for rule in $(PARITY_FAULTS); do \
	  if $(PYTHON) check_parity.py --fault $$rule | grep -q "^FAIL  table parity"; then \
	    echo "PASS  parity check fails with the $$rule fault"; \
	  else \
	    echo "FAIL  parity check does not fail with the $$rule fault"; exit 1; \
	  fi; \
	done

# Test case files
cases:
	$(PYTHON) gen_cases.py

cases-check:
	$(PYTHON) gen_cases.py --check
