# ============================================================================
# Makefile : synthesis, layout stages and flow checks of evansite_cfr
# ============================================================================

TOP            := evansite_cfr
NUM_GENERATORS ?= 3
THREADS        ?= 8
PLATFORM_DIR   ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# Two layouts of the one netlist: the 2:1 layout (OUTLINE=evansite_cfr, the
# default) and the 3:1 derivative (OUTLINE=evansite_cfr_wide). The same
# stage scripts build both; flow/outline_$(OUTLINE).tcl holds what differs.
# Each layout has its own build folder; synthesis is shared.
OUTLINES       := $(TOP) $(TOP)_wide
OUTLINE        ?= $(TOP)
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error OUTLINE=$(OUTLINE) is none of $(OUTLINES))
endif
OUTLINE_FILE   := flow/outline_$(OUTLINE).tcl
OUTLINE_BUILD  := $(if $(filter $(TOP),$(OUTLINE)),build,build/$(patsubst $(TOP)_%,%,$(OUTLINE)))
# Set here, not taken from the environment, so that a make for the other
# layout started from this one gets its own folder.
FLOW_DIR       := $(OUTLINE_BUILD)/flow
# A metal-only change's revised layout (release 4.1), where the release's
# rules run again from its final database
ECO_FLOW       := $(OUTLINE_BUILD)/eco/flow
SYNTH_DIR      := build/flow/synth
EQUIV_DIR      := $(OUTLINE_BUILD)/equiv
CHECKS_DIR     := $(OUTLINE_BUILD)/checks
PICTURE_DIR    := $(OUTLINE_BUILD)/picture
# The layout's own name in its view and document files: "" or "_wide"
OUTLINE_SUFFIX := $(patsubst $(TOP)%,%,$(OUTLINE))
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
# Synthesis is shared by the layouts, so its stamp leaves the outline out.
synth_settings = generators=$(NUM_GENERATORS) threads=$(THREADS) platform=$(PLATFORM_DIR) rtl=$(RTL_FILES)
settings       = $(synth_settings) outline=$(OUTLINE) arrangement=$(ARRANGEMENT) pins_from_placer=$(PINS_FROM_PLACER)

# $(call stamp,INPUTS[,SETTINGS])
# The scratch file carries the shell's process number, since both layouts'
# makes check the shared synthesis stamp at once in make signoff.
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
# Engine arrangements of the derivative (run wide_floorplan)
# ----------------------------------------------------------------------------
# Both arrangements of the 3:1 outline through global route, each in its own
# folder with the pin placer's pins, their bus lengths and estimates, and a
# picture of each: placed cells by unit, and the density at global placement
# with the global route's overflowing gcell edges.
ARRANGEMENTS_DIR ?= build/wide/arrangements
arrangements     = A:two_high_gain_west B:one_row

.PHONY: arrangements
arrangements:
	@mkdir -p $(ARRANGEMENTS_DIR)
	@for entry in $(arrangements); do label=$${entry%%:*}; name=$${entry#*:}; dir=$(ARRANGEMENTS_DIR)/$$label; \
	  echo "arrangement $$label ($$name)"; \
	  $(MAKE) --no-print-directory global_route placement-nets OUTLINE=$(TOP)_wide ARRANGEMENT=$$name PINS_FROM_PLACER=1 \
	    FLOW_DIR=$$dir NETS_STAGE=global_place > $(ARRANGEMENTS_DIR).$$label.log 2>&1 \
	    || { tail -20 $(ARRANGEMENTS_DIR).$$label.log; exit 1; }; \
	  $(PYTHON_EXE) flow/picture.py --width 1400 --labels --title "$(TOP)_wide, arrangement $$label, globally placed" \
	    $$dir/global_place.def doc/wide_arrangement_$$label.png > $$dir/picture.log 2>&1 \
	    || { tail -5 $$dir/picture.log; exit 1; }; \
	  $(PYTHON_EXE) flow/picture.py --width 1400 --labels --density 10 --congestion $$dir/global_route_congestion.rpt \
	    --title "arrangement $$label: density at global placement, overflow at global route" \
	    $$dir/global_place.def doc/wide_density_$$label.png > $$dir/density.log 2>&1 \
	    || { tail -5 $$dir/density.log; exit 1; }; \
	  grep -E 'bus|design|overflow|all_signals' $$dir/placement_nets.global_place.rpt; \
	  grep -h '^global_route slow' $$dir/global_route.rpt; \
	done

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

# ----------------------------------------------------------------------------
# Release 4.1: metal-only change of each layout
# ----------------------------------------------------------------------------
# The change's patch gives a patched tree and its synthesis, shared by the
# layouts. The change's gate plan for each layout, generated by its planner
# from that layout's final database (after its timing ECO) and the patched
# synthesis, is committed in the change's folder. The metal-only stage reads
# it and writes the revised layout into the layout's own ECO folder, where
# the release's rules then give timing, GDS, picture and views.
ECO_CHANGE  ?= eco/output_saturated
ECO_TREE    ?= build/eco/tree
ECO_SYNTH   ?= build/eco/synth
ECO_FINAL   := $(ECO_FLOW)/final
ECO_START   := $(FLOW_DIR)/final/$(TOP).odb
ECO_VIEW    := $(OUTLINE)_eco
ECO_PLAN    := $(ECO_CHANGE)/plan_$(OUTLINE)
ECO_SIGNOFF := build/signoff/$(ECO_VIEW)

eco_rtl  = $(patsubst rtl/%,$(ECO_TREE)/rtl/%,$(RTL_FILES))
eco_libs = $(foreach vt,LVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
           $(foreach macro,fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
eco_make = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) FINAL_DIR=$(ECO_FINAL) \
           PICTURE_DIR=$(OUTLINE_BUILD)/eco/picture VIEW_NAME=$(ECO_VIEW)

include eco/eco.mk
include $(ECO_CHANGE)/checks.mk

eco-check-reset-rtl: eco-tree

.PHONY: eco-synth eco-plan eco-plan-commit metal-eco eco-layout eco-paths eco-views eco-checks-final \
        eco-signoff-run eco-signoff-run-grade eco-signoff-run-ir eco-signoff-layout eco-plan-fault eco-spares-fault \
        eco-budget-fault eco-stage-fault eco-views-commit eco-doc-picture eco-equiv eco-build eco-judge

eco-synth: eco-tree
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$(eco_rtl)"

# The release's rules run again in the ECO's folder, where the stage rule
# below must stand aside.
ifneq ($(FLOW_DIR),$(ECO_FLOW))

# The plan from this build: the planner's gates, the routed timing at the
# pins they read, and each new path's budget. It must equal the committed
# plan, which the stage reads.
eco_plan_dir = $(ECO_FLOW)/plan

$(eco_plan_dir)/plan.rpt: $(ECO_START) $(ECO_SYNTH)/$(TOP).v $(FLOW_DIR)/final/$(TOP).spef $(FLOW_DIR)/scan_chains.txt \
                          $(ECO_CHANGE)/plan.py \
                          flow/eco_netlist.py flow/eco_taps.tcl
	@mkdir -p $(@D)
	@echo "metal ECO: plan for $(OUTLINE)"
	@$(PYTHON_EXE) $(ECO_CHANGE)/plan.py gates $(FLOW_DIR)/final/$(TOP).v $(FLOW_DIR)/final/$(TOP).def \
	  $(FLOW_DIR)/scan_chains.txt $(ECO_SYNTH)/$(TOP).v $(@D)/plan.tcl $(@D)/plan.json $(@D)/gates.rpt $(eco_libs) > $(@D)/gates.log 2>&1 \
	  || { tail -20 $(@D)/gates.log; exit 1; }
	@TAPS_DB=$(ECO_START) TAPS_SPEF=$(FLOW_DIR)/final/$(TOP).spef TAPS_SDC=$(SDC_FUNC) TAPS_PINS=$(@D)/plan.pins \
	  TAPS_OUT=$(@D)/plan.arrivals $(LAYOUT) flow/eco_taps.tcl > $(@D)/taps.log 2>&1 || { tail -20 $(@D)/taps.log; exit 1; }
	@cp $(@D)/gates.rpt $(@D)/plan.rpt.part
	@$(PYTHON_EXE) $(ECO_CHANGE)/plan.py budget $(@D)/plan.json $(@D)/plan.arrivals $(@D)/plan.rpt.part $(eco_libs) \
	  > $(@D)/budget.log 2>&1 || { cat $(@D)/budget.log; exit 1; }
	@{ echo "# Generated by $(ECO_CHANGE)/plan.py for $(OUTLINE) from its final database and the patched synthesis"; \
	  cat $(@D)/plan.rpt.part; } > $@ && rm -f $(@D)/plan.rpt.part

eco-plan: $(eco_plan_dir)/plan.rpt
	@cat $<
	cmp $(eco_plan_dir)/plan.tcl $(ECO_PLAN).tcl
	cmp $(eco_plan_dir)/plan.rpt $(ECO_PLAN).rpt
	@echo "eco-plan: the plan of this build equals the committed $(ECO_PLAN).tcl and .rpt"

# After a change of the planner or of the layout it reads
eco-plan-commit: $(eco_plan_dir)/plan.rpt
	cp $(eco_plan_dir)/plan.tcl $(ECO_PLAN).tcl
	cp $(eco_plan_dir)/plan.rpt $(ECO_PLAN).rpt

# The stage, in a second session with every other net held where the first
# one's route moved one (status 3). The release's spares and floorplan
# reports serve the checks of the revised block; its chain report is traced
# from the revised netlist.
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

# The patched synthesis comes first (make eco-synth), once for both layouts.
metal-eco:
	@test -f $(ECO_SYNTH)/$(TOP).v || { echo "metal-eco: no patched synthesis in $(ECO_SYNTH); run make eco-synth"; exit 1; }
	$(MAKE) --no-print-directory eco-plan
	$(MAKE) --no-print-directory $(ECO_FLOW)/final.odb

# Extraction, timing of each grade at every corner and mode, GDS and picture
eco-layout: metal-eco
	$(eco_make) layout

# Worst setup and hold slack through each touched net, before the change on
# the release's layout and after it, each grade's mode at SS and FF in a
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
# equal the release's byte for byte.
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
eco_checks = RTL_FILES="$(eco_rtl)" CHECKS_DIR=$(OUTLINE_BUILD)/eco/checks CHECK_SYNTH=$(ECO_SYNTH)/$(TOP).v \
  CHECK_NETLIST=$(ECO_FINAL)/$(TOP).v CHECK_DEF=$(ECO_FINAL)/$(TOP).def CHECK_CHAINS=$(ECO_FLOW)/scan_chains.txt \
  CHECK_SPEF_SS=$(ECO_SIGNOFF)/parasitics/SS.spef CHECK_SPEF_FF=$(ECO_SIGNOFF)/parasitics/FF.spef \
  CHECK_POWER=$(ECO_SIGNOFF)/power/instances.tsv CHECK_POWER_1200=$(ECO_SIGNOFF)_1200/power/instances.tsv \
  CHECK_SPARES_USED=$(ECO_FLOW)/metal_eco.rpt

eco-checks-final:
	$(eco_make) -k checks-rtl checks-layout check-spares-final $(eco_checks)
	$(eco_make) check-faults-own $(eco_checks)
	$(MAKE) --no-print-directory eco-check-reset-netlist ECO_RESET_NETLIST=$(ECO_FINAL)/$(TOP).v ECO_RESET_NAME=$(ECO_VIEW) \
	  ECO_RESET_ARGS=+stitched
	$(MAKE) --no-print-directory eco-spares-fault eco-plan-fault eco-budget-fault eco-stage-fault

# Without the list of used spares, the spare check must fail on their inputs.
eco-spares-fault:
	! CHECK_DB=$(ECO_FINAL)/$(TOP).odb CHECK_SPARES_REF=$(ECO_FLOW)/spares.def \
	  $(check_spares) > $(ECO_FLOW)/spares_fault.log 2>&1
	grep -q 'input .* is not tied' $(ECO_FLOW)/spares_fault.log
	@echo "eco-spares-fault: the spare check failed on the used spares when they were not listed"

# The planner must refuse a patched synthesis whose flag the mapped gates do
# not give: here a flag cleared by data bit 4.
eco_plan_fault_dir = $(ECO_FLOW)/plan_fault

eco-plan-fault:
	@rm -rf $(eco_plan_fault_dir) && mkdir -p $(eco_plan_fault_dir)/tree
	cp -r $(ECO_TREE)/rtl $(eco_plan_fault_dir)/tree/
	sed -i 's/register_select\[STATUS\] & command_data\[5\]/register_select[STATUS] \& command_data[4]/' \
	  $(eco_plan_fault_dir)/tree/rtl/cfr_config.sv
	test "$$(diff $(ECO_TREE)/rtl/cfr_config.sv $(eco_plan_fault_dir)/tree/rtl/cfr_config.sv | grep -c '^>')" -ge 1
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(eco_plan_fault_dir)/synth \
	  RTL_FILES="$(patsubst rtl/%,$(eco_plan_fault_dir)/tree/rtl/%,$(RTL_FILES))" > $(eco_plan_fault_dir)/synth.log
	! $(PYTHON_EXE) $(ECO_CHANGE)/plan.py gates $(FLOW_DIR)/final/$(TOP).v $(FLOW_DIR)/final/$(TOP).def \
	  $(FLOW_DIR)/scan_chains.txt $(eco_plan_fault_dir)/synth/$(TOP).v $(eco_plan_fault_dir)/plan.tcl $(eco_plan_fault_dir)/plan.json \
	  $(eco_plan_fault_dir)/plan.rpt $(eco_libs) > $(eco_plan_fault_dir)/plan.log 2>&1
	grep -q 'no net of the STATUS clear of bit 4 gives the flag' $(eco_plan_fault_dir)/plan.log
	@echo "eco-plan-fault: the planner refused the synthesis of a flag cleared by data bit 4"

# The budget must fail when a tapped net arrives 400 ps later, and the stage
# must stop on a plan that allows fewer rerouted nets than it touches.
eco_stage_fault_dir = $(ECO_FLOW)/stage_fault

eco-budget-fault: $(eco_plan_dir)/plan.rpt
	@mkdir -p $(eco_stage_fault_dir)
	awk '$$1 == "tap" && $$2 == "high_n0" { $$4 = $$4 + 400 } { print }' $(eco_plan_dir)/plan.arrivals \
	  > $(eco_stage_fault_dir)/plan.arrivals
	test "$$(diff $(eco_plan_dir)/plan.arrivals $(eco_stage_fault_dir)/plan.arrivals | grep -c '^>')" -eq 1
	cp $(eco_plan_dir)/gates.rpt $(eco_stage_fault_dir)/budget.rpt
	! $(PYTHON_EXE) $(ECO_CHANGE)/plan.py budget $(eco_plan_dir)/plan.json $(eco_stage_fault_dir)/plan.arrivals \
	  $(eco_stage_fault_dir)/budget.rpt $(eco_libs) > $(eco_stage_fault_dir)/budget.log 2>&1
	grep -q 'a new path misses its budget' $(eco_stage_fault_dir)/budget.log
	@echo "eco-budget-fault: the budget failed with a tapped net 400 ps late"

eco-stage-fault:
	@mkdir -p $(eco_stage_fault_dir)
	sed 's/^set eco_nets_rerouted .*/set eco_nets_rerouted 20/' $(ECO_PLAN).tcl > $(eco_stage_fault_dir)/plan.tcl
	! ECO_START_DB=$(ECO_START) ECO_START_DEF=$(FLOW_DIR)/final/$(TOP).def ECO_DIR=$(eco_stage_fault_dir) \
	  ECO_PLAN=$(eco_stage_fault_dir)/plan.tcl PYTHON_EXE=$(PYTHON_EXE) \
	  $(LAYOUT) flow/metal_eco.tcl > $(eco_stage_fault_dir)/metal_eco.log 2>&1
	grep -q 'nets touched, the plan allows 20' $(eco_stage_fault_dir)/metal_eco.log
	test ! -e $(eco_stage_fault_dir)/final.odb
	@echo "eco-stage-fault: the stage stopped on a plan that allows 20 rerouted nets"

# The revised netlist against the patched RTL
eco-equiv:
	$(MAKE) --no-print-directory equiv-place FLOW_DIR=$(ECO_FLOW) EQUIV_STAGE=final EQUIV_DIR=$(OUTLINE_BUILD)/eco/equiv \
	  EQUIV_DESIGN=$(ECO_CHANGE)/design.json

# The README's picture of the revised block, its used spares ringed
eco-doc-picture:
	$(eco_make) doc-picture PICTURE_MARK=$(ECO_FLOW)/metal_eco.rpt PICTURE_MARK_LABEL="spare used by release 4.1" \
	  PICTURE_TITLE="$(OUTLINE) 4.1, routed"

# Sign-off of the revised layout at both grades and at the macros' IR figures
eco-signoff-run:
	signoff run signoff/$(ECO_VIEW).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

eco-signoff-run-grade:
	signoff run signoff/$(ECO_VIEW)_1200.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

eco-signoff-run-ir:
	signoff run signoff/$(ECO_VIEW)_1200_ir.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The change on one layout after the release's sign-off: stage, layout,
# paths, views, the three sign-off runs and the own checks
eco_status = $(OUTLINE_BUILD)/eco/signoff$(1).status

eco-signoff-layout: eco-build
	$(MAKE) --no-print-directory eco-judge

# The revised layout with its paths, views and equivalence; then its three
# sign-off runs and the own checks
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
# Three configurations judge each layout: the base part, the 1.2 GHz grade,
# and the grade with the requirements' IR figures added to every macro.
SIGNOFF_CONFIG       ?= signoff/$(OUTLINE).toml
SIGNOFF_GRADE_CONFIG ?= signoff/$(OUTLINE)_1200.toml
SIGNOFF_IR_CONFIG    ?= signoff/$(OUTLINE)_1200_ir.toml
SIGNOFF_JOBS         ?= 8
CI_DIR               ?= build/ci
WIDE                 := $(TOP)_wide

.PHONY: ci signoff release signoff-layout signoff-layout-build signoff-layout-judge release-function \
        $(addprefix release-layout-,$(OUTLINES)) signoff-timing signoff-run signoff-run-grade signoff-run-ir checks-final \
        design-grade check-design-grade $(addprefix signoff-layout-,$(OUTLINES))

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

# The test command: design, bench, mutants and coverage, the grade's design
# file and bench, the model's checks, the bench from random starts with its
# fault tests, the peak-missed flag's fault tests, release 4.1's patch on a
# copy with its bench at the grade, the output-saturated flag's fault tests
# and the four-state read of its bit with that check's fault, and for each
# layout the flow through global placement, stitching and spares on the
# grade's constraints with its checks and their fault tests, the equivalence
# of that netlist with the RTL, and the grade's constraints on the placed DEF.
ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_DIR)/function
	$(MAKE) --no-print-directory check-design-grade
	signoff run signoff/$(TOP)_1200.toml --only design,bench -j $(SIGNOFF_JOBS) --out $(CI_DIR)/function_1200
	$(MAKE) --no-print-directory -C model check fault cases-check
	$(MAKE) --no-print-directory -C tb random-start assert-fault bench-fault
	$(MAKE) --no-print-directory peak-missed-faults
	$(MAKE) --no-print-directory eco-tree
	signoff run signoff/$(TOP)_eco_1200.toml --only design,bench -j $(SIGNOFF_JOBS) --out $(CI_DIR)/function_eco_1200
	$(MAKE) --no-print-directory eco-faults eco-check-reset-rtl eco-fault-reset
	$(MAKE) --no-print-directory ci-flow OUTLINE=$(TOP)
	$(MAKE) --no-print-directory equiv-place equiv-fault OUTLINE=$(TOP)
	signoff run signoff/$(TOP)_1200.toml --early build/flow/spares.def --out $(CI_DIR)/early
	$(MAKE) --no-print-directory ci-flow OUTLINE=$(WIDE)
	$(MAKE) --no-print-directory equiv-place OUTLINE=$(WIDE)
	signoff run signoff/$(WIDE)_1200.toml --early build/wide/flow/spares.def --out $(CI_DIR)/early_wide
	@echo "ci: 15 passed, 0 failed"

# Timing groups alone, at the grade, whose parasitics the ECO reads
signoff-timing: layout
	-signoff run $(SIGNOFF_GRADE_CONFIG) --only slack,clocks,electrical,parasitics,corners,sdc,constrained,exceptions \
	  -j $(SIGNOFF_JOBS) --out $(OUTLINE_BUILD)/signoff_timing

# Own checks on the final layout and its netlist, and their fault tests
final_checks = CHECK_NETLIST=$(FINAL_DIR)/$(TOP).v CHECK_DEF=$(FINAL_DIR)/$(TOP).def \
  CHECK_SPEF_SS=build/signoff/$(OUTLINE)/parasitics/SS.spef CHECK_SPEF_FF=build/signoff/$(OUTLINE)/parasitics/FF.spef

checks-final:
	$(MAKE) --no-print-directory -k checks check-spares-final $(final_checks)
	$(MAKE) --no-print-directory check-faults-own check-views-faults picture-fault $(final_checks)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the figures.
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-run-grade:
	signoff run $(SIGNOFF_GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-run-ir:
	signoff run $(SIGNOFF_IR_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# One layout's whole rebuild: layout, ECO on sign-off's parasitics, views,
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

$(addprefix signoff-layout-,$(OUTLINES)): signoff-layout-%:
	$(MAKE) --no-print-directory signoff-layout OUTLINE=$*

# Both layouts side by side from the one synthesized netlist, each with
# release 4.0's sign-off and release 4.1's metal-only change, which is made
# while release 4.0's sign-off runs and is signed off after it, so that a
# layout has one sign-off run at a time. Beside them the flags' benches,
# fault tests and mutants, which the RTL and the patch alone decide.
$(addprefix release-layout-,$(OUTLINES)): release-layout-%:
	$(MAKE) --no-print-directory signoff-layout-build OUTLINE=$*
	$(MAKE) --no-print-directory -j 2 signoff-layout-judge eco-build OUTLINE=$*
	$(MAKE) --no-print-directory eco-judge OUTLINE=$*

release-function:
	$(MAKE) --no-print-directory peak-missed-faults peak-missed-mutants
	$(MAKE) --no-print-directory eco-bench eco-bench-grade eco-faults eco-mutants eco-check-reset-rtl eco-fault-reset

signoff: synth
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory -j 3 $(addprefix release-layout-,$(OUTLINES)) release-function

# Release: the whole rebuild under the release bars, with nothing open
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
