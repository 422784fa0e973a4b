# ============================================================================
# build.mk : bench build with the mutant number package
# ============================================================================
# Read after tb/Makefile, so that its bench builds also compile the package
# that selects the mutant, ahead of the RTL that uses it.

model_files := $(ROOT)/tb/parity_mutants/parity_mutant.sv $(model_files)
