# ============================================================================
# Makefile : synthesis, layout stages and flow checks of evansite_cfr
# ============================================================================

TOP            := evansite_cfr
NUM_GENERATORS ?= 3
THREADS        ?= 8
PLATFORM_DIR   ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# Two layouts of the parity part's netlist: its own 2:1 outline
# (OUTLINE=evansite_cfr_parity, the default) and the smaller compact one
# (OUTLINE=evansite_cfr_compact). The same stage scripts build both; they
# read what belongs to an outline from flow/outline_$(OUTLINE).tcl. Each
# layout has a build folder of its own, which holds its synthesis too.
OUTLINES       := $(TOP)_parity $(TOP)_compact
OUTLINE        ?= $(TOP)_parity
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error OUTLINE=$(OUTLINE) is none of $(OUTLINES))
endif
OUTLINE_FILE   := flow/outline_$(OUTLINE).tcl
OUTLINE_BUILD  := build/$(patsubst $(TOP)_%,%,$(OUTLINE))
# Set here, not taken from the environment, so that a make started from
# another build keeps this part's folders.
FLOW_DIR       := $(OUTLINE_BUILD)/flow
# A later metal-only change's revised layout, where the part's rules run
# again from its final database
ECO_FLOW       := $(OUTLINE_BUILD)/eco/flow
SYNTH_DIR      := $(OUTLINE_BUILD)/flow/synth
EQUIV_DIR      := $(OUTLINE_BUILD)/equiv
CHECKS_DIR     := $(OUTLINE_BUILD)/checks
PICTURE_DIR    := $(OUTLINE_BUILD)/picture
# The parity part's document files carry no suffix, the compact layout's
# end in _compact.
OUTLINE_SUFFIX := $(if $(filter $(TOP)_parity,$(OUTLINE)),,$(patsubst $(TOP)%,%,$(OUTLINE)))
RTL_FILES      ?= $(sort $(wildcard rtl/*.sv))

# The layout is built with the 1.2 GHz grade's constraints, which bind it
# harder than the base part's; both are timed on the final block.
SDC_FUNC       ?= constraints/$(TOP)_1200.func.sdc
SDC_SHIFT      ?= constraints/$(TOP)_1200.scan_shift.sdc
SDC_FILES      := $(sort $(wildcard constraints/*.sdc))

export PLATFORM_DIR FLOW_DIR SYNTH_DIR SDC_FUNC THREADS NUM_GENERATORS RTL_FILES OUTLINE ARRANGEMENT PINS_FROM_PLACER

.PHONY: all synth floorplan pdn scan_swap global_place scan_stitch spares place \
        cts global_route detailed_route final layout eco views \
        check-floorplan check-spares-final check-faults early-def ci-flow placement-nets FORCE
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------
# A stamp holds the hashes of a stage's inputs and settings, and is written
# again only when they change, so stages redo on content and not on dates.
# Synthesis does not depend on the outline, so its stamp leaves it out.
synth_settings = generators=$(NUM_GENERATORS) threads=$(THREADS) platform=$(PLATFORM_DIR) rtl=$(RTL_FILES)
settings       = $(synth_settings) outline=$(OUTLINE) arrangement=$(ARRANGEMENT) pins_from_placer=$(PINS_FROM_PLACER)

# $(call stamp,INPUTS[,SETTINGS])
# The scratch file carries the shell's process number, since two makes can
# check one stamp at once in make signoff.
define stamp
	@mkdir -p $(@D)
	@scratch=$@.$$$$; { sha256sum $(1); echo '$(or $(2),$(settings))'; } > $$scratch; \
	if cmp -s $$scratch $@; then rm -f $$scratch; else mv $$scratch $@; fi
endef

include tools/tools.mk
include tools/equivalence.mk
include checks/checks.mk

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
settings_files = flow/settings.tcl $(OUTLINE_FILE)
stages = floorplan pdn scan_swap global_place scan_stitch spares place cts global_route detailed_route final

inputs_floorplan    = $(SYNTH_DIR)/$(TOP).v $(SDC_FILES) $(settings_files) flow/floorplan.tcl
inputs_pdn          = $(FLOW_DIR)/floorplan.odb $(settings_files) flow/pdn.tcl
inputs_scan_swap    = $(FLOW_DIR)/pdn.odb $(settings_files) flow/scan_swap.tcl
inputs_global_place = $(FLOW_DIR)/scan_swap.odb $(SDC_FILES) $(settings_files) flow/global_place.tcl
inputs_scan_stitch  = $(FLOW_DIR)/global_place.odb $(settings_files) flow/scan_stitch.tcl
inputs_spares       = $(FLOW_DIR)/scan_stitch.odb $(settings_files) flow/spares.tcl
inputs_place        = $(FLOW_DIR)/spares.odb $(SDC_FILES) $(settings_files) flow/place.tcl
inputs_cts          = $(FLOW_DIR)/place.odb $(SDC_FILES) $(settings_files) flow/reports.tcl flow/cts.tcl
inputs_global_route = $(FLOW_DIR)/cts.odb $(SDC_FILES) $(settings_files) flow/reports.tcl flow/global_route.tcl
inputs_detailed_route = $(FLOW_DIR)/global_route.odb $(SDC_FILES) $(settings_files) flow/detailed_route.tcl
inputs_final        = $(FLOW_DIR)/detailed_route.odb $(SDC_FILES) $(settings_files) flow/reports.tcl flow/final.tcl

define stage_rule
$(FLOW_DIR)/$(1).stamp: $$(inputs_$(1)) FORCE
	$$(call stamp,$$(inputs_$(1)))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	$$(LAYOUT) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }; \
	test $(FLOW_DIR)/$(1).odb -nt $(FLOW_DIR)/$(1).stamp || { echo "layout: $(1) wrote no database"; exit 1; }; \
	echo $$$$(( $$$$(date +%s) - start )) > $(FLOW_DIR)/$(1).seconds

$(1): $(FLOW_DIR)/$(1).odb
endef
# In a metal-only change's folder the final database is the change's, and
# no stage rule may remake it.
ifneq ($(FLOW_DIR),$(ECO_FLOW))
$(foreach stage,$(stages),$(eval $(call stage_rule,$(stage))))
endif

synth: $(SYNTH_DIR)/$(TOP).v

# The placed design's DEF, as signoff run --early takes it
early-def: $(FLOW_DIR)/place.odb
	@echo $(FLOW_DIR)/place.def

# Gain table and input bus nets of a placed stage
NETS_STAGE ?= global_place

placement-nets: $(FLOW_DIR)/$(NETS_STAGE).odb flow/placement_nets.tcl
	NETS_DB=$(FLOW_DIR)/$(NETS_STAGE).odb NETS_REPORT=$(FLOW_DIR)/placement_nets.$(NETS_STAGE).rpt \
	  $(LAYOUT) flow/placement_nets.tcl > $(FLOW_DIR)/placement_nets.$(NETS_STAGE).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/placement_nets.$(NETS_STAGE).log; exit 1; }
	@cat $(FLOW_DIR)/placement_nets.$(NETS_STAGE).rpt

# ----------------------------------------------------------------------------
# Final timing, GDS and picture
# ----------------------------------------------------------------------------
FINAL_DIR  ?= $(FLOW_DIR)/final
VIEWS_DIR  ?= $(FLOW_DIR)/views
PYTHON_EXE ?= python3
modes       = func scan_shift

# The final SPEF comes from OpenROAD's extraction of the final DEF.
$(FINAL_DIR)/$(TOP).spef: $(FLOW_DIR)/final.odb flow/extract.tcl
	@echo "extraction: $@"
	EXTRACT_DEF=$(FINAL_DIR)/$(TOP).def EXTRACT_SPEF=$@ openroad -no_splash -no_init -threads $(THREADS) \
	  -exit flow/extract.tcl > $(FINAL_DIR)/extract.log 2>&1 || { tail -20 $(FINAL_DIR)/extract.log; exit 1; }

# Each grade's mode is timed at each corner in a session of its own: the
# base part at 941.176 ps and the 1.2 GHz grade at 833.333 ps.
grades         = base 1200
grade_sdc_base = constraints/$(TOP).$(1).sdc
grade_sdc_1200 = constraints/$(TOP)_1200.$(1).sdc
timing_corners = SS TT FF
timing_reports = $(foreach grade,$(grades),$(foreach mode,$(modes),$(foreach corner,$(timing_corners),\
  $(FINAL_DIR)/timing_$(grade)_$(mode)_$(corner).rpt)))

define timing_rule
$(FINAL_DIR)/timing_$(1)_$(2)_$(3).rpt: $(FINAL_DIR)/$(TOP).spef $(SDC_FILES) $(settings_files) flow/reports.tcl flow/final_timing.tcl
	@echo "timing: $(1) $(2) $(3)"
	TIMING_NAME=$(1)_$(2) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_SDC=$$(call grade_sdc_$(1),$(2)) $$(LAYOUT) flow/final_timing.tcl \
	  > $(FINAL_DIR)/timing_$(1)_$(2)_$(3).log 2>&1 || { tail -20 $(FINAL_DIR)/timing_$(1)_$(2)_$(3).log; exit 1; }
	@cat $$@
endef
$(foreach grade,$(grades),$(foreach mode,$(modes),$(foreach corner,$(timing_corners),\
  $(eval $(call timing_rule,$(grade),$(mode),$(corner))))))

# The cells' layouts go in by KLayout; the SRAM models have none.
$(FINAL_DIR)/$(TOP).gds: $(FLOW_DIR)/final.odb flow/merge_gds.py
	@echo "gds: $@"
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/merge_gds.py $(FINAL_DIR)/$(TOP).def $@ $(TOP) > $(FINAL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(FLOW_DIR)/gds.seconds

# Pictures of the placed and routed block, and the documents' pictures
include flow/picture.mk

layout: $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).png $(timing_reports)

# ----------------------------------------------------------------------------
# ECO on sign-off's parasitics
# ----------------------------------------------------------------------------
# The ECO repairs the routed block on the parasitics of the last sign-off run
# and writes the final files anew; GDS, picture and timing then follow them.
ECO_PARASITICS ?= $(OUTLINE_BUILD)/signoff_timing/parasitics

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/final.odb $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef \
                     $(SDC_FILES) $(settings_files) flow/reports.tcl flow/eco.tcl
	@echo "layout: eco"
	@start=$$(date +%s); \
	ECO_PARASITICS=$(ECO_PARASITICS) $(LAYOUT) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/eco.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(FLOW_DIR)/eco.seconds
	@cat $(FLOW_DIR)/eco.rpt
	$(MAKE) --no-print-directory -W $(FLOW_DIR)/final.odb layout views

eco: $(FLOW_DIR)/eco.odb

# ----------------------------------------------------------------------------
# Peak-missed flag: fault tests and mutants
# ----------------------------------------------------------------------------
include tb/peak_missed.mk
include tb/parity_mutants.mk

# ----------------------------------------------------------------------------
# Metal-only change of the final layout
# ----------------------------------------------------------------------------
# A change stands in its own folder (ECO_CHANGE=eco/NAME): the patch of the
# RTL, model and bench, a design file for each grade, its fault patches and
# mutants, and the gate plan for this layout, plan_$(OUTLINE).tcl, written
# by the change's own planner from the final database (after its timing
# ECO) and the patched synthesis. The metal-only stage reads the plan and
# writes the revised layout into the layout's ECO folder, where the part's
# rules then give timing, GDS, picture and views. No change is pending, so
# ECO_CHANGE has no default.
ECO_CHANGE  ?=
ECO_BUILD   ?= $(OUTLINE_BUILD)/eco
ECO_TREE    ?= $(ECO_BUILD)/tree
ECO_SYNTH   ?= $(ECO_BUILD)/synth
ECO_FINAL   := $(ECO_FLOW)/final
ECO_START   := $(FLOW_DIR)/final/$(TOP).odb
ECO_VIEW    := $(OUTLINE)_eco
ECO_PLAN    := $(ECO_CHANGE)/plan_$(OUTLINE)
ECO_SIGNOFF := build/signoff/$(ECO_VIEW)

eco_rtl    = $(patsubst rtl/%,$(ECO_TREE)/rtl/%,$(RTL_FILES))
eco_macros = fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeregfile_128x64
eco_libs   = $(foreach vt,LVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
             $(foreach macro,$(eco_macros),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
eco_make   = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) FINAL_DIR=$(ECO_FINAL) \
             PICTURE_DIR=$(ECO_BUILD)/picture VIEW_NAME=$(ECO_VIEW)

include eco/eco.mk

.PHONY: eco-change eco-synth metal-eco eco-layout eco-paths eco-views eco-checks-final \
        eco-signoff-run eco-signoff-run-grade eco-signoff-run-ir eco-signoff-layout eco-spares-fault \
        eco-views-commit eco-doc-picture eco-equiv eco-build eco-judge

# Every target of a change first names it and finds its plan.
eco-change:
	@test -n "$(ECO_CHANGE)" || { echo "eco: no change is pending; name one with ECO_CHANGE=eco/NAME"; exit 1; }
	@test -f $(ECO_PLAN).tcl || { echo "eco: $(ECO_CHANGE) has no gate plan $(ECO_PLAN).tcl"; exit 1; }

eco-synth: eco-tree
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$(eco_rtl)"

# The part's rules run again in the ECO's folder, where the stage rule
# below must stand aside.
ifneq ($(FLOW_DIR),$(ECO_FLOW))

# The stage, in a second session with every other net held where the first
# one's route moved one (status 3). The part's spares and floorplan reports
# serve the checks of the revised block; its chain report is traced from
# the revised netlist.
metal_eco = ECO_START_DB=$(ECO_START) ECO_START_DEF=$(FLOW_DIR)/final/$(TOP).def ECO_DIR=$(ECO_FLOW) \
  ECO_PLAN=$(ECO_PLAN).tcl PYTHON_EXE=$(PYTHON_EXE)

$(ECO_FLOW)/final.odb: $(ECO_PLAN).tcl $(ECO_START) flow/settings.tcl $(OUTLINE_FILE) flow/metal_eco.tcl \
                       flow/eco_netlist.py flow/eco_wires.py
	@mkdir -p $(@D)
	@echo "metal ECO: rewiring and routing $(OUTLINE)"
	@start=$$(date +%s); status=0; \
	$(metal_eco) ECO_HOLD=0 $(LAYOUT) flow/metal_eco.tcl > $(ECO_FLOW)/metal_eco.log 2>&1 || status=$$?; \
	if [ $$status -eq 3 ]; then \
	  grep '^metal ECO: the free route' $(ECO_FLOW)/metal_eco.log; \
	  mv $(ECO_FLOW)/metal_eco.log $(ECO_FLOW)/metal_eco_free.log; \
	  $(metal_eco) ECO_HOLD=1 $(LAYOUT) flow/metal_eco.tcl > $(ECO_FLOW)/metal_eco.log 2>&1 \
	    || { tail -30 $(ECO_FLOW)/metal_eco.log; exit 1; }; \
	elif [ $$status -ne 0 ]; then tail -30 $(ECO_FLOW)/metal_eco.log; exit 1; fi; \
	echo $$(( $$(date +%s) - start )) > $(ECO_FLOW)/metal_eco.seconds
	cp $(FLOW_DIR)/spares.def $(FLOW_DIR)/floorplan.rpt $(FLOW_DIR)/scan_swap.def $(ECO_FLOW)/
	$(PYTHON_EXE) flow/eco_netlist.py --chains $(ECO_FINAL)/$(TOP).v $(FLOW_DIR)/scan_chains.txt \
	  $(ECO_FLOW)/scan_chains.txt $(eco_libs)
	$(PYTHON_EXE) flow/eco_wires.py $(FLOW_DIR)/final/$(TOP).def $(ECO_FINAL)/$(TOP).def $(ECO_FLOW)/metal_eco_wires.rpt
	@cat $(ECO_FLOW)/metal_eco.rpt $(ECO_FLOW)/metal_eco_wires.rpt

endif

# The patched synthesis comes first (make eco-synth).
metal-eco: eco-change
	@test -f $(ECO_SYNTH)/$(TOP).v || { echo "metal-eco: no patched synthesis in $(ECO_SYNTH); run make eco-synth"; exit 1; }
	$(MAKE) --no-print-directory $(ECO_FLOW)/final.odb

# Extraction, timing of each grade at every corner and mode, GDS and picture
eco-layout: metal-eco
	$(eco_make) layout

# Worst setup and hold slack through each touched net, before the change on
# the part's layout and after it, each grade's mode at SS and FF in a
# session of its own
eco_path_dir         = $(ECO_FLOW)/paths
eco_path_db_before   = $(FLOW_DIR)/final/$(TOP).odb
eco_path_spef_before = $(FLOW_DIR)/final/$(TOP).spef
eco_path_db_after    = $(ECO_FINAL)/$(TOP).odb
eco_path_spef_after  = $(ECO_FINAL)/$(TOP).spef

define eco_path_rule
$(eco_path_dir)/$(1).$(2).$(3).$(4).txt: $$(eco_path_db_$(1)) $$(eco_path_spef_$(1)) $(ECO_FLOW)/final.odb $(SDC_FILES) flow/eco_paths.tcl
	@mkdir -p $$(@D)
	@PATHS_MODE=$(3) PATHS_CORNER=$(4) PATHS_SDC=$$(call grade_sdc_$(2),$(3)) PATHS_DB=$$(eco_path_db_$(1)) \
	  PATHS_SPEF=$$(eco_path_spef_$(1)) PATHS_NETS=$(ECO_FLOW)/metal_eco.rpt PATHS_OUT=$$@ $$(LAYOUT) flow/eco_paths.tcl \
	  > $$(@:.txt=.log) 2>&1 || { tail -20 $$(@:.txt=.log); exit 1; }
endef
$(foreach when,before after,$(foreach grade,$(grades),$(foreach mode,$(modes),$(foreach corner,SS FF,\
  $(eval $(call eco_path_rule,$(when),$(grade),$(mode),$(corner)))))))

eco_path_files = $(foreach grade,$(grades),$(foreach mode,$(modes),$(foreach corner,SS FF,\
  $(eco_path_dir)/before.$(grade).$(mode).$(corner).txt $(eco_path_dir)/after.$(grade).$(mode).$(corner).txt)))

$(ECO_FLOW)/metal_eco_paths.rpt: $(eco_path_files) flow/eco_wires.py
	$(PYTHON_EXE) flow/eco_wires.py --paths $@ $(eco_path_files)

eco-paths: $(ECO_FLOW)/metal_eco_paths.rpt
	@cat $<

# Hand-off views of the revised block under its own name; its abstract must
# equal the part's byte for byte.
eco-views:
	$(eco_make) views
	cmp $(ECO_FLOW)/views/$(ECO_VIEW).lef views/$(OUTLINE).lef
	@echo "eco-views: the abstract of $(ECO_VIEW) equals the committed $(OUTLINE).lef"
	@for part in "" _1200; do for corner in SS TT FF; do \
	  $(PYTHON_EXE) flow/liberty_change.py views/$(OUTLINE)$${part}_$$corner.lib $(ECO_FLOW)/views/$(ECO_VIEW)$${part}_$$corner.lib \
	    $(ECO_FLOW)/views/liberty_change$${part}_$$corner.rpt > /dev/null || exit 1; \
	  echo "$(ECO_VIEW)$${part} $$corner: $$(sed -n 2,3p $(ECO_FLOW)/views/liberty_change$${part}_$$corner.rpt | tr '\n' ' ')largest $$(sed -n 5p $(ECO_FLOW)/views/liberty_change$${part}_$$corner.rpt)"; \
	done; done

eco-views-commit:
	$(eco_make) views-commit

# Own checks of the revised block: scan shift through its chains with the
# rewritten chain report, reset state of the patched RTL, its synthesis and
# the revised netlist, clock tree, macro power, the spares left unused, and
# their fault tests
eco_checks = RTL_FILES="$(eco_rtl)" CHECKS_DIR=$(ECO_BUILD)/checks CHECK_SYNTH=$(ECO_SYNTH)/$(TOP).v \
  CHECK_NETLIST=$(ECO_FINAL)/$(TOP).v CHECK_DEF=$(ECO_FINAL)/$(TOP).def CHECK_CHAINS=$(ECO_FLOW)/scan_chains.txt \
  CHECK_SPEF_SS=$(ECO_SIGNOFF)/parasitics/SS.spef CHECK_SPEF_FF=$(ECO_SIGNOFF)/parasitics/FF.spef \
  CHECK_POWER=$(ECO_SIGNOFF)/power/instances.tsv CHECK_POWER_1200=$(ECO_SIGNOFF)_1200/power/instances.tsv \
  CHECK_SPARES_USED=$(ECO_FLOW)/metal_eco.rpt

eco-checks-final:
	$(eco_make) -k checks-rtl checks-layout check-spares-final $(eco_checks)
	$(eco_make) check-faults-own $(eco_checks)
	$(MAKE) --no-print-directory eco-spares-fault

# Without the list of used spares, the spare check must fail on their inputs.
eco-spares-fault:
	! CHECK_DB=$(ECO_FINAL)/$(TOP).odb CHECK_SPARES_REF=$(ECO_FLOW)/spares.def \
	  $(check_spares) > $(ECO_FLOW)/spares_fault.log 2>&1
	grep -q 'input .* is not tied' $(ECO_FLOW)/spares_fault.log
	@echo "eco-spares-fault: the spare check failed on the used spares when they were not listed"

# The revised netlist against the patched RTL
eco-equiv: eco-change
	$(MAKE) --no-print-directory equiv-place FLOW_DIR=$(ECO_FLOW) EQUIV_STAGE=final EQUIV_DIR=$(ECO_BUILD)/equiv \
	  EQUIV_DESIGN=$(ECO_CHANGE)/design.json

# The README's picture of the revised block, its used spares ringed
eco-doc-picture:
	$(eco_make) doc-picture PICTURE_MARK=$(ECO_FLOW)/metal_eco.rpt PICTURE_MARK_LABEL="spare used by the change" \
	  PICTURE_TITLE="$(OUTLINE), metal-only change, routed"

# Sign-off of the revised layout at both grades and at the macros' IR
# figures, in the change's own configurations
eco-signoff-run:
	signoff run signoff/$(ECO_VIEW).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

eco-signoff-run-grade:
	signoff run signoff/$(ECO_VIEW)_1200.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

eco-signoff-run-ir:
	signoff run signoff/$(ECO_VIEW)_1200_ir.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The change after the part's sign-off: stage, layout, paths, views, the
# three sign-off runs and the own checks
eco_status = $(ECO_BUILD)/signoff$(1).status

eco-signoff-layout: eco-build
	$(MAKE) --no-print-directory eco-judge

eco-build: eco-layout
	$(MAKE) --no-print-directory eco-paths
	$(MAKE) --no-print-directory eco-views
	$(MAKE) --no-print-directory eco-equiv

eco-judge:
	-$(MAKE) --no-print-directory eco-signoff-run; echo $$? > $(call eco_status,)
	-$(MAKE) --no-print-directory eco-signoff-run-grade; echo $$? > $(call eco_status,_grade)
	-$(MAKE) --no-print-directory eco-signoff-run-ir; echo $$? > $(call eco_status,_ir)
	$(MAKE) --no-print-directory eco-classes
	$(MAKE) --no-print-directory eco-checks-final
	test "$$(cat $(call eco_status,))" = 0
	test "$$(cat $(call eco_status,_grade))" = 0
	test "$$(cat $(call eco_status,_ir))" = 0

# ----------------------------------------------------------------------------
# Metal-only stage: fault tests without a pending change
# ----------------------------------------------------------------------------
# The stage must refuse a plan whose spare is a working flop of the layout
# or names no cell, and write no database. ECO_FAULT_DB is the placed
# database in CI and the final one in make signoff.
ECO_FAULT_DB     ?= $(FLOW_DIR)/spares.odb
eco_stage_faults  = $(ECO_BUILD)/stage_faults

.PHONY: eco-stage-faults eco-chains eco-chains-fault eco-path-faults

# $(call eco_fault_plan,FILE,SPARE)
eco_fault_plan = printf '%s\n' 'set eco_name stage_fault' 'set eco_flag_register {}' 'set eco_nets_rerouted 0' \
  "set eco_spares [dict create flag {$(2)}]" 'set eco_taps [dict create]' 'set eco_insertion {}' \
  'set eco_rewire {}' 'set eco_scan [dict create]' 'set eco_gates {}' > $(1)

# $(call eco_fault_stage,NAME)
eco_fault_stage = ECO_START_DB=$(ECO_FAULT_DB) ECO_START_DEF=$(ECO_FAULT_DB:.odb=.def) ECO_DIR=$(eco_stage_faults)/$(1) \
  ECO_PLAN=$(eco_stage_faults)/$(1).tcl PYTHON_EXE=$(PYTHON_EXE) $(LAYOUT) flow/metal_eco.tcl \
  > $(eco_stage_faults)/$(1).log 2>&1

eco-stage-faults: $(ECO_FAULT_DB) $(FLOW_DIR)/scan_chains.txt flow/metal_eco.tcl
	@rm -rf $(eco_stage_faults) && mkdir -p $(eco_stage_faults)/working_flop/final $(eco_stage_faults)/missing_spare/final
	@flop=$$(awk '!/^#/ { gsub(/\\/, "", $$3); print $$3; exit }' $(FLOW_DIR)/scan_chains.txt); \
	test -n "$$flop" || { echo "eco-stage-faults: no flop in $(FLOW_DIR)/scan_chains.txt"; exit 1; }; \
	$(call eco_fault_plan,$(eco_stage_faults)/working_flop.tcl,$$flop)
	@$(call eco_fault_plan,$(eco_stage_faults)/missing_spare.tcl,spare_missing_sdfhx1_0)
	! $(call eco_fault_stage,working_flop)
	grep -Eq 'metal ECO: spare .* for flag (drives a net|has input .* off its tie net)' $(eco_stage_faults)/working_flop.log
	! $(call eco_fault_stage,missing_spare)
	grep -q 'metal ECO: no instance spare_missing_sdfhx1_0' $(eco_stage_faults)/missing_spare.log
	test -z "$$(find $(eco_stage_faults) -name '*.odb')"
	@echo "eco-stage-faults: the stage refused a working flop and a missing cell as spares, and wrote no database"

# The stage's chain tracing must give the final layout's own scan report,
# and must stop at a cut link (the cut and swap of the scan shift check's
# fault test).
eco_chain_dir = $(ECO_BUILD)/chains

eco-chains: $(FINAL_DIR)/$(TOP).v $(FLOW_DIR)/scan_chains.txt flow/eco_netlist.py
	@mkdir -p $(eco_chain_dir)
	$(PYTHON_EXE) flow/eco_netlist.py --chains $(FINAL_DIR)/$(TOP).v $(FLOW_DIR)/scan_chains.txt \
	  $(eco_chain_dir)/scan_chains.txt $(eco_libs)
	grep -v '^#' $(FLOW_DIR)/scan_chains.txt > $(eco_chain_dir)/layout.txt
	grep -v '^#' $(eco_chain_dir)/scan_chains.txt > $(eco_chain_dir)/traced.txt
	diff $(eco_chain_dir)/layout.txt $(eco_chain_dir)/traced.txt > $(eco_chain_dir)/chains.diff
	@echo "eco-chains: the chains traced from the final netlist equal the layout's scan report"

eco-chains-fault: $(FINAL_DIR)/$(TOP).v $(FLOW_DIR)/scan_chains.txt flow/eco_netlist.py checks/scan_fault.tcl
	@mkdir -p $(eco_chain_dir)
	tclsh checks/scan_fault.tcl $(FINAL_DIR)/$(TOP).v $(FLOW_DIR)/scan_chains.txt $(eco_chain_dir)/cut.v \
	  > $(eco_chain_dir)/cut.log
	! $(PYTHON_EXE) flow/eco_netlist.py --chains $(eco_chain_dir)/cut.v $(FLOW_DIR)/scan_chains.txt \
	  $(eco_chain_dir)/cut_chains.txt $(eco_libs) > $(eco_chain_dir)/cut_chains.log 2>&1
	grep -q 'chain 1 forks or stops after 500 elements' $(eco_chain_dir)/cut_chains.log
	@echo "eco-chains-fault: the chain tracing stopped at the cut link of chain 1"

# The plan's timing at a pin that the layout lacks, and the paths of a
# change that touched no net, must stop the stage's timing scripts.
eco-path-faults: $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).spef flow/eco_taps.tcl flow/eco_paths.tcl
	@rm -rf $(eco_stage_faults)/paths && mkdir -p $(eco_stage_faults)/paths
	printf '%s\n' 'tap missing u_missing/A' > $(eco_stage_faults)/paths/plan.pins
	! TAPS_DB=$(FINAL_DIR)/$(TOP).odb TAPS_SPEF=$(FINAL_DIR)/$(TOP).spef TAPS_SDC=$(SDC_FUNC) \
	  TAPS_PINS=$(eco_stage_faults)/paths/plan.pins TAPS_OUT=$(eco_stage_faults)/paths/plan.arrivals \
	  $(LAYOUT) flow/eco_taps.tcl > $(eco_stage_faults)/paths/taps.log 2>&1
	grep -q 'eco taps: no pin u_missing/A' $(eco_stage_faults)/paths/taps.log
	printf '%s\n' 'nets_rerouted 0' > $(eco_stage_faults)/paths/metal_eco.rpt
	! PATHS_MODE=func PATHS_CORNER=SS PATHS_SDC=$(SDC_FUNC) PATHS_DB=$(FINAL_DIR)/$(TOP).odb \
	  PATHS_SPEF=$(FINAL_DIR)/$(TOP).spef PATHS_NETS=$(eco_stage_faults)/paths/metal_eco.rpt \
	  PATHS_OUT=$(eco_stage_faults)/paths/paths.txt $(LAYOUT) flow/eco_paths.tcl > $(eco_stage_faults)/paths/paths.log 2>&1
	grep -q 'no nets in' $(eco_stage_faults)/paths/paths.log
	@echo "eco-path-faults: the tap timing stopped at a missing pin, the path timing at a change without nets"

# ----------------------------------------------------------------------------
# Worst path of each class on sign-off's parasitics
# ----------------------------------------------------------------------------
# classes-routed reads the timing groups' run on the routed block before the
# ECO, classes-final the grade's whole run on the final block, both with the
# grade's constraints.
class_corners = SS FF
class_dir     = $(OUTLINE_BUILD)/classes

# $(call class_run,NAME,DATABASE,SIGN-OFF FOLDER)
class_run = for mode in $(modes); do for corner in $(class_corners); do \
  CLASS_CORNER=$$corner CLASS_MODE=$$mode CLASS_DIR=$(class_dir)/$(1) CLASS_DB=$(2) \
  CLASS_SDC=$(call grade_sdc_1200,$$mode) \
  CLASS_SPEF=$(3)/parasitics/$$corner.spef CLASS_SIGNOFF=$(3)/timing/$$mode/$$corner/sta.tsv \
  $(LAYOUT) flow/path_classes.tcl > $(class_dir)/$(1).$$mode.$$corner.log 2>&1 \
  || { tail -20 $(class_dir)/$(1).$$mode.$$corner.log; exit 1; }; done; done; \
  cat $(class_dir)/$(1)/*.classes

.PHONY: classes-routed classes-final eco-classes
classes-routed:
	@mkdir -p $(class_dir)
	@$(call class_run,routed,$(FLOW_DIR)/final.odb,$(OUTLINE_BUILD)/signoff_timing)

classes-final:
	@mkdir -p $(class_dir)
	@$(call class_run,final,$(FINAL_DIR)/$(TOP).odb,build/signoff/$(OUTLINE)_1200)

# The same on the metal-only change's revised layout
eco-classes:
	@mkdir -p $(class_dir)
	@$(call class_run,eco_final,$(ECO_FINAL)/$(TOP).odb,build/signoff/$(ECO_VIEW)_1200)

# ----------------------------------------------------------------------------
# Ends at the grade grouped by path class
# ----------------------------------------------------------------------------
# Every end under GRADE_SLACK_MAX ps (failing ends by default) of a routed
# database at the grade's clock, by unit, start and end, with count, WNS,
# TNS, logic depth, SLVT share, wire share and cell kinds (run speed_grade).
GRADE_NAME       ?= final
GRADE_DB         ?= $(FINAL_DIR)/$(TOP).odb
GRADE_PARASITICS ?= build/signoff/$(OUTLINE)_1200/parasitics
grade_dir         = $(OUTLINE_BUILD)/grade
GRADE_SLACK_MAX  ?= 0.0

.PHONY: grade-classes
grade-classes: flow/grade_classes.tcl
	@mkdir -p $(grade_dir)
	@for run in "func SS max" "func FF min" "scan_shift SS max" "scan_shift FF min"; do set -- $$run; \
	  CLASS_CORNER=$$2 CLASS_SIDE=$$3 CLASS_SLACK_MAX=$(GRADE_SLACK_MAX) CLASS_DB=$(GRADE_DB) \
	  CLASS_SPEF=$(GRADE_PARASITICS)/$$2.spef CLASS_SDC=$(call grade_sdc_1200,$$1) \
	  CLASS_OUT=$(grade_dir)/$(GRADE_NAME).$$1.$$2.$$3.classes $(LAYOUT) flow/grade_classes.tcl \
	  > $(grade_dir)/$(GRADE_NAME).$$1.$$2.$$3.log 2>&1 || { tail -20 $(grade_dir)/$(GRADE_NAME).$$1.$$2.$$3.log; exit 1; }; \
	  echo "$$1 $$2 $$3: $$(grep "ends under" $(grade_dir)/$(GRADE_NAME).$$1.$$2.$$3.log)"; done

# ----------------------------------------------------------------------------
# Placed timing at both grades
# ----------------------------------------------------------------------------
# Setup at SS on the placed database, with each grade's functional
# constraints in a session of its own (ideal clocks, placement wires).
placed_grades = base:constraints/$(TOP).func.sdc grade:constraints/$(TOP)_1200.func.sdc

.PHONY: placed-timing
placed-timing: $(FLOW_DIR)/place.odb flow/placed_timing.tcl
	@for entry in $(placed_grades); do grade=$${entry%%:*}; sdc=$${entry#*:}; \
	  PLACED_SDC=$$sdc PLACED_OUT=$(FLOW_DIR)/placed_timing_$$grade.rpt $(LAYOUT) flow/placed_timing.tcl \
	    > $(FLOW_DIR)/placed_timing_$$grade.log 2>&1 || { tail -20 $(FLOW_DIR)/placed_timing_$$grade.log; exit 1; }; \
	  echo "placed-timing $$grade: $$(grep -h '^setup' $(FLOW_DIR)/placed_timing_$$grade.rpt | tr '\n' ' ')"; done

# ----------------------------------------------------------------------------
# Hold estimates at global route against sign-off
# ----------------------------------------------------------------------------
# Each end's hold slack at FF in the repair session's view, against
# sign-off's on the finished block, for the ends within 40 ps at sign-off.
GAP_SIGNOFF ?= build/signoff/$(OUTLINE)_1200/timing/func/FF/sta.tsv

.PHONY: hold-gap
hold-gap: $(FLOW_DIR)/global_route.odb flow/hold_gap.tcl
	GAP_SIGNOFF=$(GAP_SIGNOFF) GAP_REPORT=$(FLOW_DIR)/hold_gap.rpt $(LAYOUT) flow/hold_gap.tcl \
	  > $(FLOW_DIR)/hold_gap.log 2>&1 || { tail -20 $(FLOW_DIR)/hold_gap.log; exit 1; }
	@cat $(FLOW_DIR)/hold_gap.rpt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
include flow/views.mk

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_floorplan = CHECK_START_DEF=$(FLOW_DIR)/scan_swap.def $(LAYOUT) flow/check_floorplan.tcl
check_stage     = $(LAYOUT) flow/check_stage.tcl
check_spares    = $(LAYOUT) flow/check_spares.tcl

check-floorplan: $(FLOW_DIR)/place.odb
	CHECK_STAGE=place CHECK_DB=$(FLOW_DIR)/place.odb $(check_floorplan) > $(FLOW_DIR)/check_floorplan.log 2>&1 \
	  || { grep -v '^read ' $(FLOW_DIR)/check_floorplan.log | tail -30; exit 1; }
	@tail -1 $(FLOW_DIR)/check_floorplan.log
	CHECK_DB=$(FLOW_DIR)/place.odb CHECK_SPARES_REF=$(FLOW_DIR)/spares.def \
	  $(check_spares) > $(FLOW_DIR)/check_spares.log 2>&1 \
	  || { grep -v '^read ' $(FLOW_DIR)/check_spares.log | tail -30; exit 1; }
	@grep '^spares: [0-9]' $(FLOW_DIR)/check_spares.log
	@tail -1 $(FLOW_DIR)/check_spares.log

# The final block's spares against the spares stage
check-spares-final: $(FINAL_DIR)/$(TOP).odb
	CHECK_DB=$(FINAL_DIR)/$(TOP).odb CHECK_SPARES_REF=$(FLOW_DIR)/spares.def \
	  $(if $(CHECK_SPARES_USED),CHECK_SPARES_USED=$(CHECK_SPARES_USED)) \
	  $(check_spares) > $(FLOW_DIR)/check_spares_final.log 2>&1 \
	  || { grep -v '^read ' $(FLOW_DIR)/check_spares_final.log | tail -30; exit 1; }
	@grep '^spares: [0-9]' $(FLOW_DIR)/check_spares_final.log
	@tail -1 $(FLOW_DIR)/check_spares_final.log

# The checks must fail on a layout and constraints with known faults.
flow_fault_dir = $(FLOW_DIR)/faults

check-faults: $(FLOW_DIR)/spares.odb
	@mkdir -p $(flow_fault_dir)
	FAULT_DIR=$(flow_fault_dir) $(LAYOUT) flow/inject_faults.tcl > $(flow_fault_dir)/inject.log 2>&1 \
	  || { tail -20 $(flow_fault_dir)/inject.log; exit 1; }
	sed -e 's/get_ports frame_sync\]/get_ports frame_sync_missing]/' constraints/$(TOP).common.sdc \
	  > $(flow_fault_dir)/$(TOP).common.sdc
	cp $(SDC_FUNC) $(flow_fault_dir)/
	! CHECK_STAGE=spares CHECK_DB=$(flow_fault_dir)/faulty.odb $(check_floorplan) > $(flow_fault_dir)/check_floorplan.log 2>&1
	grep -q 'is placed MX' $(flow_fault_dir)/check_floorplan.log
	grep -q 'lies in the keep-out' $(flow_fault_dir)/check_floorplan.log
	grep -q 'chain 0 does not end at scan_out' $(flow_fault_dir)/check_floorplan.log
	! CHECK_DB=$(flow_fault_dir)/faulty.odb CHECK_SPARES_REF=$(FLOW_DIR)/spares.def \
	  $(check_spares) > $(flow_fault_dir)/check_spares.log 2>&1
	grep -q 'has a floating input' $(flow_fault_dir)/check_spares.log
	grep -q 'unit ring has no cluster within' $(flow_fault_dir)/check_spares.log
	grep -q 'spare .* was moved' $(flow_fault_dir)/check_spares.log
	! CHECK_DB=$(flow_fault_dir)/faulty.odb CHECK_SDC=$(flow_fault_dir)/$(notdir $(SDC_FUNC)) \
	  $(check_stage) > $(flow_fault_dir)/check_stage.log 2>&1
	grep -q 'frame_sync_missing matches nothing' $(flow_fault_dir)/check_stage.log
	grep -q 'missing set_input_delay' $(flow_fault_dir)/check_stage.log
	grep -q 'is placed MX' $(flow_fault_dir)/check_stage.log
	awk '/^COMPONENTS /{inside=1} /^END COMPONENTS/{inside=0} {print} inside && / SDFH/ {sub(/- /, "- grown_"); print}' \
	  $(FLOW_DIR)/scan_swap.def > $(flow_fault_dir)/grown.def
	! CHECK_START_DEF=$(flow_fault_dir)/grown.def CHECK_STAGE=spares CHECK_DB=$(FLOW_DIR)/spares.odb \
	  $(LAYOUT) flow/check_floorplan.tcl > $(flow_fault_dir)/check_utilization.log 2>&1
	grep -q 'starting utilization .* is outside' $(flow_fault_dir)/check_utilization.log
	@echo "check-faults: the checks failed on the faulty layout, netlist and constraints"

# Flow through global placement, scan stitching and spares, as CI runs it
ci-flow: $(FLOW_DIR)/spares.odb
	CHECK_DB=$(FLOW_DIR)/spares.odb CHECK_SDC=$(SDC_FUNC) \
	  $(check_stage) > $(FLOW_DIR)/check_stage.func.log 2>&1 \
	  || { grep -v '^read ' $(FLOW_DIR)/check_stage.func.log | tail -30; exit 1; }
	CHECK_DB=$(FLOW_DIR)/spares.odb CHECK_SDC=$(SDC_SHIFT) \
	  $(check_stage) > $(FLOW_DIR)/check_stage.scan_shift.log 2>&1 \
	  || { grep -v '^read ' $(FLOW_DIR)/check_stage.scan_shift.log | tail -30; exit 1; }
	CHECK_STAGE=spares CHECK_DB=$(FLOW_DIR)/spares.odb $(check_floorplan) \
	  > $(FLOW_DIR)/check_floorplan.spares.log 2>&1 \
	  || { grep -v '^read ' $(FLOW_DIR)/check_floorplan.spares.log | tail -30; exit 1; }
	CHECK_DB=$(FLOW_DIR)/spares.odb $(check_spares) > $(FLOW_DIR)/check_spares.spares.log 2>&1 \
	  || { grep -v '^read ' $(FLOW_DIR)/check_spares.spares.log | tail -30; exit 1; }
	$(MAKE) --no-print-directory check-faults
	@echo "ci-flow: passed"

# ----------------------------------------------------------------------------
# CI and sign-off
# ----------------------------------------------------------------------------
# Three configurations judge the part: the base part, the 1.2 GHz grade,
# and the grade with the requirements' IR figures added to every macro.
SIGNOFF_CONFIG       ?= signoff/$(OUTLINE).toml
SIGNOFF_GRADE_CONFIG ?= signoff/$(OUTLINE)_1200.toml
SIGNOFF_IR_CONFIG    ?= signoff/$(OUTLINE)_1200_ir.toml
SIGNOFF_JOBS         ?= 8
CI_DIR               ?= build/ci

.PHONY: ci signoff release signoff-layout signoff-layout-build signoff-layout-judge release-function \
        signoff-timing signoff-run signoff-run-grade signoff-run-ir checks-final design-grade check-design-grade

# The grade's design file is design.json with clk at 833.333 ps.
design-grade: design.json flow/grade_design.py
	$(PYTHON_EXE) flow/grade_design.py design.json design_1200.json

check-design-grade: design.json design_1200.json flow/grade_design.py
	$(PYTHON_EXE) flow/grade_design.py --check design.json design_1200.json
	@mkdir -p $(CI_DIR)
	@sed 's/"port": "ring_clk"/"port": "ring_clk_wrong"/' design_1200.json > $(CI_DIR)/design_1200.faulty.json
	@! $(PYTHON_EXE) flow/grade_design.py --check design.json $(CI_DIR)/design_1200.faulty.json > $(CI_DIR)/design_grade_fault.log 2>&1
	@grep -q 'is not design file design.json' $(CI_DIR)/design_grade_fault.log
	@echo "check-design-grade: failed on a grade file that differs beyond the period"

# The test command, in three groups that run side by side: the sign-off
# command on the design, bench, mutants and coverage at both grades; the
# grade's design file, the model's checks, the bench from random starts with
# its fault tests, the peak-missed flag's fault tests, the four-state
# reset check of the RTL with its fault tests and the mutants of every new
# line of the table parity with their fault tests; and the flow through global
# placement, stitching and spares on the grade's constraints with its checks
# and their fault tests, the metal-only stage's fault tests, the equivalence
# of the placed netlist with the RTL and its fault test, and the grade's
# constraints on the placed DEF. The compact layout's flow, floorplan check
# with its fault tests, equivalence and early sign-off form a fourth group.
COMPACT := $(TOP)_compact

.PHONY: ci-function ci-checks ci-layout ci-layout-compact

ci:
	$(MAKE) --no-print-directory -j 4 ci-function ci-checks ci-layout ci-layout-compact
	@echo "ci: 15 passed, 0 failed"

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_DIR)/function
	signoff run $(SIGNOFF_GRADE_CONFIG) --only design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_DIR)/function_1200

ci-checks:
	$(MAKE) --no-print-directory check-design-grade
	$(MAKE) --no-print-directory -C model check fault cases-check
	$(MAKE) --no-print-directory -C tb random-start assert-fault bench-fault
	$(MAKE) --no-print-directory peak-missed-faults
	$(MAKE) --no-print-directory check-reset-rtl fault-reset-state fault-reset-parity fault-reset-held
	$(MAKE) --no-print-directory parity-mutants parity-mutants-fault

ci-layout:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory eco-stage-faults eco-tree-faults
	$(MAKE) --no-print-directory equiv-place equiv-fault
	signoff run $(SIGNOFF_GRADE_CONFIG) --early $(FLOW_DIR)/spares.def --out $(CI_DIR)/early

ci-layout-compact:
	$(MAKE) --no-print-directory ci-flow OUTLINE=$(COMPACT)
	$(MAKE) --no-print-directory equiv-place OUTLINE=$(COMPACT)
	signoff run signoff/$(COMPACT)_1200.toml --early build/compact/flow/spares.def --out $(CI_DIR)/early_compact

# Timing groups alone, at the grade, whose parasitics the ECO reads
signoff-timing: layout
	-signoff run $(SIGNOFF_GRADE_CONFIG) --only slack,clocks,electrical,parasitics,corners,sdc,constrained,exceptions \
	  -j $(SIGNOFF_JOBS) --out $(OUTLINE_BUILD)/signoff_timing

# Own checks on the final layout and its netlist, and their fault tests,
# with the metal-only stage's fault tests on the final layout
final_checks = CHECK_NETLIST=$(FINAL_DIR)/$(TOP).v CHECK_DEF=$(FINAL_DIR)/$(TOP).def \
  CHECK_SPEF_SS=build/signoff/$(OUTLINE)/parasitics/SS.spef CHECK_SPEF_FF=build/signoff/$(OUTLINE)/parasitics/FF.spef

checks-final:
	$(MAKE) --no-print-directory -k checks check-spares-final $(final_checks)
	$(MAKE) --no-print-directory check-faults-own check-views-faults picture-fault $(final_checks)
	$(MAKE) --no-print-directory eco-chains eco-chains-fault eco-path-faults
	$(MAKE) --no-print-directory eco-stage-faults ECO_FAULT_DB=$(FINAL_DIR)/$(TOP).odb

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the figures.
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-run-grade:
	signoff run $(SIGNOFF_GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-run-ir:
	signoff run $(SIGNOFF_IR_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The part's whole rebuild: layout, ECO on sign-off's parasitics, views,
# its three sign-off runs, then the project's own checks on it.
signoff_status = $(OUTLINE_BUILD)/signoff$(1).status

signoff-layout: signoff-layout-build
	$(MAKE) --no-print-directory signoff-layout-judge

signoff-layout-build: signoff-timing
	$(MAKE) --no-print-directory classes-routed
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory views

signoff-layout-judge:
	-$(MAKE) --no-print-directory signoff-run; echo $$? > $(call signoff_status,)
	-$(MAKE) --no-print-directory signoff-run-grade; echo $$? > $(call signoff_status,_grade)
	-$(MAKE) --no-print-directory signoff-run-ir; echo $$? > $(call signoff_status,_ir)
	$(MAKE) --no-print-directory classes-final hold-gap
	$(MAKE) --no-print-directory checks-final
	test "$$(cat $(call signoff_status,))" = 0
	test "$$(cat $(call signoff_status,_grade))" = 0
	test "$$(cat $(call signoff_status,_ir))" = 0

# The function checks that the RTL alone decides, beside the layout: the
# peak-missed flag's fault tests and mutants, and the table parity's mutants
release-function:
	$(MAKE) --no-print-directory peak-missed-faults peak-missed-mutants parity-mutants parity-mutants-fault

# Each layout's whole rebuild and sign-off
.PHONY: $(addprefix signoff-layout-,$(OUTLINES))
$(addprefix signoff-layout-,$(OUTLINES)): signoff-layout-%:
	$(MAKE) --no-print-directory signoff-layout OUTLINE=$*

# Both layouts with their sign-off beside the function checks
signoff:
	$(MAKE) --no-print-directory -j 3 $(addprefix signoff-layout-,$(OUTLINES)) release-function

# Release: the whole rebuild under the release bars, with nothing open
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
