# ============================================================================
# equivalence.mk : equivalence of the flow's netlists with the RTL
# ============================================================================

TOP            ?= evansite_cfr
NUM_GENERATORS ?= 3
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR       ?= build/parity/flow
SYNTH_DIR      ?= $(FLOW_DIR)/synth
SDC_FUNC       ?= constraints/$(TOP)_1200.func.sdc
RTL_FILES      ?= $(sort $(wildcard rtl/*.sv))

SYNTH_TOOL     ?= gatesyn
LAYOUT_TOOL    ?= laypnr
EQUIV_TOOL     ?= eqcheck

EQUIV_DIR      ?= build/equiv
EQUIV_THREADS  ?= 4
EQUIV_BUDGET   ?= 1800
EQUIV_STAGE    ?= spares
EQUIV_FAULT_AT ?= u_output.out_valid*
# The design file whose RTL is the reference: a patched one for a
# metal-only change
EQUIV_DESIGN   ?= design.json

export EQUIV_TOOL

.PHONY: equiv-synth equiv-place equiv-fault FORCE
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Netlists from the flow
# ----------------------------------------------------------------------------
# Read on its own, this file leaves synthesis and layout to the Makefile.
ifeq ($(filter Makefile,$(MAKEFILE_LIST)),)
$(SYNTH_DIR)/$(TOP).v: FORCE
	@$(MAKE) --no-print-directory -f Makefile synth

$(FLOW_DIR)/%.odb: FORCE
	@$(MAKE) --no-print-directory -f Makefile $*
endif

equiv_netlist = $(EQUIV_DIR)/$(EQUIV_STAGE).v

$(equiv_netlist): $(FLOW_DIR)/$(EQUIV_STAGE).odb tools/eqcheck/write_netlist.tcl
	@echo "equiv: netlist of $<"
	@mkdir -p $(@D)
	@EQUIV_DB=$< EQUIV_NETLIST=$@ $(LAYOUT_TOOL) -exit tools/eqcheck/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	  || { tail -20 $(@:.v=.log); exit 1; }

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
equiv_lib_dir    = $(PLATFORM_DIR)/lib/NLDM
equiv_cell_kinds = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
                   SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
equiv_cell_libs  = $(foreach vt,LVT SLVT,$(addprefix $(equiv_lib_dir)/asap7sc7p5t_,$(subst %,$(vt),$(equiv_cell_kinds))))
equiv_macro_libs = $(addprefix $(equiv_lib_dir)/,fakeram7_256x32.lib fakeram7_256x34.lib fakeram7_128x64.lib fakeregfile_128x64.lib)
equiv_libs       = $(equiv_cell_libs) $(equiv_macro_libs)

# The layout job reads its scan flops from copies in its in/ folder.
equiv_seq_libs   = $(filter $(equiv_lib_dir)/asap7sc7p5t_SEQ_%,$(equiv_cell_libs))
equiv_place_libs = $(foreach lib,$(equiv_libs),$(if $(filter $(lib),$(equiv_seq_libs)),in/$(notdir $(lib)),$(lib)))

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
equiv_rtl       := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(EQUIV_DESIGN)"))["files"]))')
equiv_reference  = $(EQUIV_DIR)/reference/$(TOP).v

$(equiv_reference): FORCE
	@echo "equiv: reference, $(NUM_GENERATORS) generators"
	@mkdir -p $(@D)
	@$(SYNTH_TOOL) ref --top $(TOP) -G NUM_GENERATORS=$(NUM_GENERATORS) $(addprefix --lib ,$(equiv_libs)) \
	  --remove-port scan_out --findings $(@D)/findings.txt --threads $(EQUIV_THREADS) -o $@ $(equiv_rtl) \
	  > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------
equiv_comma  := ,
equiv_empty  :=
equiv_space  := $(equiv_empty) $(equiv_empty)
equiv_quoted  = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(patsubst %,'%',$(strip $(1))))

# Arguments: job folder, libraries, hints
define equiv_write_job
	@sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(call equiv_quoted,$(2))|" -e "s|@HINTS@|$(3)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	  tools/eqcheck/job.yaml > $(1)/job.yaml
endef

# The scan outputs are left out of both designs, because the RTL ties them
# to 0 and the layout wires the chains to them.
define equiv_start_job
	@echo "equiv: job $(1) on $(2)"
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@cp $(equiv_reference) $(1)/in/reference.v
	@cp $(equiv_reference).boxes $(1)/in/reference.v.boxes
	@python3 tools/eqcheck/drop_ports.py $(2) $(1)/in/netlist.v --port scan_out
endef

# A fault job's netlist has one gate changed.
equiv_break = $(if $(filter %_fault,$(1)),@python3 tools/eqcheck/break_gate.py $(1)/in/netlist.v $(1)/in/netlist.v \
                --register '$(EQUIV_FAULT_AT)')

# Synthesis, with the stages of a second synthesis run as hints
equiv_stages_dir = $(EQUIV_DIR)/synth_stages

$(equiv_stages_dir)/hints.txt: $(SYNTH_DIR)/$(TOP).v FORCE
	@echo "equiv: synthesis stages"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@SYNTH_DIR=$(@D) EQUIV_STAGES=$(@D)/stages SDC_FILE=$(SDC_FUNC) THREADS=$(EQUIV_THREADS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) NUM_GENERATORS=$(NUM_GENERATORS) RTL_FILES="$(RTL_FILES)" \
	  $(SYNTH_TOOL) tools/eqcheck/synth_stages.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@if cmp -s $(@D)/$(TOP).v $<; then echo "'in/stages'" > $@; \
	else echo "equiv: $< differs from a fresh synthesis, so the job has no hints"; : > $@; fi

$(EQUIV_DIR)/synth/job.yaml $(EQUIV_DIR)/synth_fault/job.yaml: \
  $(SYNTH_DIR)/$(TOP).v $(equiv_reference) $(equiv_stages_dir)/hints.txt FORCE
	$(call equiv_start_job,$(@D),$<)
	@cp -r $(equiv_stages_dir)/stages $(@D)/in/
	$(call equiv_write_job,$(@D),$(equiv_libs),$$(cat $(equiv_stages_dir)/hints.txt))
	$(call equiv_break,$(@D))

# Layout
$(EQUIV_DIR)/place/job.yaml $(EQUIV_DIR)/place_fault/job.yaml: $(equiv_netlist) $(equiv_reference) FORCE
	$(call equiv_start_job,$(@D),$<)
	@for lib in $(equiv_seq_libs); do \
	  python3 tools/eqcheck/scan_state.py $$lib $(@D)/in/$$(basename $$lib) || exit 1; \
	done
	$(call equiv_write_job,$(@D),$(equiv_place_libs),)
	$(call equiv_break,$(@D))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
equiv-synth: $(EQUIV_DIR)/synth/job.yaml
	@tools/eqcheck/run_job.sh $(<D)

equiv-place: $(EQUIV_DIR)/place/job.yaml
	@tools/eqcheck/run_job.sh $(<D)

# Each check has to find the changed gate, ending in exit 1, and the scan
# flop copy has to refuse a function that is not the kit's.
equiv-fault: $(EQUIV_DIR)/synth_fault/job.yaml $(EQUIV_DIR)/place_fault/job.yaml
	@for job in $(^D); do \
	  status=0; tools/eqcheck/run_job.sh $$job || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "equiv-fault: $$job ended in exit $$status, not 1"; exit 1; fi; \
	done
	@if python3 tools/eqcheck/scan_state.py $(firstword $(equiv_seq_libs)) $(EQUIV_DIR)/place_fault/wrong.lib \
	  --next-state '(SE * SI) + (SE * D)' 2> /dev/null; then \
	  echo "equiv-fault: a scan flop of the wrong function was taken"; exit 1; fi
	@echo "equiv-fault: both checks found the changed gate, and the wrong scan flop was refused"
