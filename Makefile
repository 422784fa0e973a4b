# ============================================================================
# Makefile : synthesis, layout stages and flow checks of evansite_cfr
# ============================================================================

TOP            := evansite_cfr
NUM_GENERATORS ?= 3
THREADS        ?= 8
PLATFORM_DIR   ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

FLOW_DIR       ?= build/flow
SYNTH_DIR      ?= $(FLOW_DIR)/synth
RTL_FILES      ?= $(sort $(wildcard rtl/*.sv))

SDC_FUNC       ?= constraints/$(TOP).func.sdc
SDC_SHIFT      ?= constraints/$(TOP).scan_shift.sdc
SDC_FILES      := $(SDC_FUNC) $(SDC_SHIFT) constraints/$(TOP).common.sdc

export PLATFORM_DIR FLOW_DIR SYNTH_DIR SDC_FUNC THREADS NUM_GENERATORS RTL_FILES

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
settings = generators=$(NUM_GENERATORS) threads=$(THREADS) platform=$(PLATFORM_DIR) rtl=$(RTL_FILES)

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(settings)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

include tools/tools.mk
include tools/equivalence.mk
include checks/checks.mk

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
stages = floorplan pdn scan_swap global_place scan_stitch spares place cts global_route detailed_route final

inputs_floorplan    = $(SYNTH_DIR)/$(TOP).v $(SDC_FILES) flow/settings.tcl flow/floorplan.tcl
inputs_pdn          = $(FLOW_DIR)/floorplan.odb flow/settings.tcl flow/pdn.tcl
inputs_scan_swap    = $(FLOW_DIR)/pdn.odb flow/settings.tcl flow/scan_swap.tcl
inputs_global_place = $(FLOW_DIR)/scan_swap.odb $(SDC_FILES) flow/settings.tcl flow/global_place.tcl
inputs_scan_stitch  = $(FLOW_DIR)/global_place.odb flow/settings.tcl flow/scan_stitch.tcl
inputs_spares       = $(FLOW_DIR)/scan_stitch.odb flow/settings.tcl flow/spares.tcl
inputs_place        = $(FLOW_DIR)/spares.odb $(SDC_FILES) flow/settings.tcl flow/place.tcl
inputs_cts          = $(FLOW_DIR)/place.odb $(SDC_FILES) flow/settings.tcl flow/reports.tcl flow/cts.tcl
inputs_global_route = $(FLOW_DIR)/cts.odb $(SDC_FILES) flow/settings.tcl flow/reports.tcl flow/global_route.tcl
inputs_detailed_route = $(FLOW_DIR)/global_route.odb $(SDC_FILES) flow/settings.tcl flow/detailed_route.tcl
inputs_final        = $(FLOW_DIR)/detailed_route.odb $(SDC_FILES) flow/settings.tcl flow/reports.tcl flow/final.tcl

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
$(foreach stage,$(stages),$(eval $(call stage_rule,$(stage))))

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

# Each mode is timed at each corner in a session of its own.
timing_corners = SS TT FF
timing_reports = $(foreach mode,$(modes),$(foreach corner,$(timing_corners),$(FINAL_DIR)/timing_$(mode)_$(corner).rpt))

define timing_rule
$(FINAL_DIR)/timing_$(1)_$(2).rpt: $(FINAL_DIR)/$(TOP).spef $(SDC_FILES) flow/settings.tcl flow/reports.tcl flow/final_timing.tcl
	@echo "timing: $(1) $(2)"
	TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_SDC=constraints/$(TOP).$(1).sdc $$(LAYOUT) flow/final_timing.tcl \
	  > $(FINAL_DIR)/timing_$(1)_$(2).log 2>&1 || { tail -20 $(FINAL_DIR)/timing_$(1)_$(2).log; exit 1; }
	@cat $$@
endef
$(foreach mode,$(modes),$(foreach corner,$(timing_corners),$(eval $(call timing_rule,$(mode),$(corner)))))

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
ECO_PARASITICS ?= build/signoff_timing/parasitics

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/final.odb $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef \
                     $(SDC_FILES) flow/settings.tcl flow/reports.tcl flow/eco.tcl
	@echo "layout: eco"
	@start=$$(date +%s); \
	ECO_PARASITICS=$(ECO_PARASITICS) $(LAYOUT) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/eco.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(FLOW_DIR)/eco.seconds
	@cat $(FLOW_DIR)/eco.rpt
	$(MAKE) --no-print-directory -W $(FLOW_DIR)/final.odb layout views

eco: $(FLOW_DIR)/eco.odb

# ----------------------------------------------------------------------------
# Release 1.2: metal-only change of the release 1.1 block
# ----------------------------------------------------------------------------
# The patched RTL is synthesized by the release's own rule; flow/eco_plan.py
# maps its new logic onto the spare cells of the final database of release
# 1.1 (after its timing ECO), and flow/metal_eco.tcl rewires and reroutes
# them. Timing, GDS, picture and views then follow by the release's rules,
# run on the ECO's folder.
ECO_TREE   ?= build/eco/tree
ECO_SYNTH  ?= build/eco/synth
ECO_FLOW   ?= build/eco/flow
ECO_FINAL  ?= $(ECO_FLOW)/final
ECO_START  ?= $(FINAL_DIR)/$(TOP).odb
ECO_CONFIG ?= signoff/$(TOP)_eco.toml

eco_rtl  = $(patsubst rtl/%,$(ECO_TREE)/rtl/%,$(RTL_FILES))
eco_libs = $(foreach vt,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)) \
           $(foreach macro,fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
eco_make = $(MAKE) --no-print-directory -o $(ECO_FLOW)/final.odb FLOW_DIR=$(ECO_FLOW) FINAL_DIR=$(ECO_FINAL) \
           PICTURE_DIR=build/eco/picture

include eco/eco.mk

.PHONY: eco-synth metal-eco eco-layout eco-paths eco-views eco-checks-final eco-signoff-run eco-signoff \
        eco-plan-fault eco-spares-fault eco-views-commit eco-doc-picture

eco-synth: eco-tree
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$(eco_rtl)"

# The release's rules run again on the ECO's folder, where its own stage
# rule names the ECO's database; the rules below then stand aside.
ifneq ($(FLOW_DIR),$(ECO_FLOW))
$(ECO_FLOW)/plan.tcl: $(ECO_START) $(ECO_SYNTH)/$(TOP).v flow/eco_plan.py
	@mkdir -p $(@D)
	@echo "metal ECO: plan"
	@$(PYTHON_EXE) flow/eco_plan.py $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).def $(ECO_SYNTH)/$(TOP).v \
	  $@ $(ECO_FLOW)/plan.rpt $(eco_libs) > $(ECO_FLOW)/plan.log 2>&1 || { tail -20 $(ECO_FLOW)/plan.log; exit 1; }
	@cat $(ECO_FLOW)/plan.rpt

# The release's spares and floorplan reports serve the checks of the ECO's
# block; the chain report is traced from its netlist.
$(ECO_FLOW)/final.odb: $(ECO_FLOW)/plan.tcl $(ECO_START) flow/settings.tcl flow/metal_eco.tcl
	@echo "metal ECO: rewiring and routing"
	@start=$$(date +%s); \
	ECO_START_DB=$(ECO_START) ECO_DIR=$(ECO_FLOW) ECO_PLAN=$(ECO_FLOW)/plan.tcl $(LAYOUT) flow/metal_eco.tcl \
	  > $(ECO_FLOW)/metal_eco.log 2>&1 || { tail -30 $(ECO_FLOW)/metal_eco.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(ECO_FLOW)/metal_eco.seconds
	cp $(FLOW_DIR)/spares.def $(FLOW_DIR)/floorplan.rpt $(ECO_FLOW)/
	$(PYTHON_EXE) flow/eco_plan.py --chains $(ECO_FINAL)/$(TOP).v $(FLOW_DIR)/scan_chains.txt \
	  $(ECO_FLOW)/scan_chains.txt $(eco_libs)
	$(PYTHON_EXE) flow/eco_wires.py $(FINAL_DIR)/$(TOP).def $(ECO_FINAL)/$(TOP).def $(ECO_FLOW)/metal_eco_wires.rpt
	@cat $(ECO_FLOW)/metal_eco.rpt $(ECO_FLOW)/metal_eco_wires.rpt

endif

metal-eco: eco-synth
	$(MAKE) --no-print-directory $(ECO_FLOW)/final.odb

# Extraction, timing at every corner and mode, GDS and picture of the block
eco-layout: metal-eco
	$(eco_make) layout

# Worst setup and hold slack through each touched net, before the change on
# the release's layout and after it, each mode at each corner in a session of
# its own
eco_path_dir = $(ECO_FLOW)/paths
eco_path_db_before   = $(FINAL_DIR)/$(TOP).odb
eco_path_spef_before = $(FINAL_DIR)/$(TOP).spef
eco_path_db_after    = $(ECO_FINAL)/$(TOP).odb
eco_path_spef_after  = $(ECO_FINAL)/$(TOP).spef

define eco_path_rule
$(eco_path_dir)/$(1).$(2).$(3).txt: $$(eco_path_db_$(1)) $$(eco_path_spef_$(1)) $(ECO_FLOW)/final.odb $(SDC_FILES) flow/eco_paths.tcl
	@mkdir -p $$(@D)
	@PATHS_MODE=$(2) PATHS_CORNER=$(3) PATHS_DB=$$(eco_path_db_$(1)) PATHS_SPEF=$$(eco_path_spef_$(1)) \
	  PATHS_NETS=$(ECO_FLOW)/metal_eco.rpt PATHS_OUT=$$@ $$(LAYOUT) flow/eco_paths.tcl > $$(@:.txt=.log) 2>&1 \
	  || { tail -20 $$(@:.txt=.log); exit 1; }
endef
$(foreach when,before after,$(foreach mode,$(modes),$(foreach corner,SS FF,\
  $(eval $(call eco_path_rule,$(when),$(mode),$(corner))))))

eco_path_files = $(foreach mode,$(modes),$(foreach corner,SS FF,\
  $(eco_path_dir)/before.$(mode).$(corner).txt $(eco_path_dir)/after.$(mode).$(corner).txt))

$(ECO_FLOW)/metal_eco_paths.rpt: $(eco_path_files) flow/eco_wires.py
	$(PYTHON_EXE) flow/eco_wires.py --paths $@ $(eco_path_files)

eco-paths: $(ECO_FLOW)/metal_eco_paths.rpt
	@cat $<

# Hand-off views of the changed block; its abstract must equal the release's
eco-views:
	$(eco_make) views
	cmp $(ECO_FLOW)/views/$(TOP).lef $(VIEWS_DIR)/$(TOP).lef
	@echo "eco-views: the abstract equals release 1.1's"
	for corner in SS TT FF; do \
	  $(PYTHON_EXE) flow/liberty_change.py $(VIEWS_DIR)/$(TOP)_$$corner.lib $(ECO_FLOW)/views/$(TOP)_$$corner.lib \
	    $(ECO_FLOW)/views/liberty_change_$$corner.rpt > /dev/null || exit 1; \
	  echo "$$corner: $$(sed -n 2p $(ECO_FLOW)/views/liberty_change_$$corner.rpt), largest $$(sed -n 4p $(ECO_FLOW)/views/liberty_change_$$corner.rpt)"; \
	done

# Own checks of the changed block: scan shift through its chains, reset
# state on the patched RTL and its synthesis, clock tree, the shares of hold
# buffers and SLVT, and the spares left unused
ECO_SIGNOFF_DIR ?= build/signoff/$(TOP)_eco
eco_checks = RTL_FILES="$(eco_rtl)" CHECKS_DIR=build/eco/checks CHECK_SYNTH=$(ECO_SYNTH)/$(TOP).v \
  CHECK_NETLIST=$(ECO_FINAL)/$(TOP).v CHECK_DEF=$(ECO_FINAL)/$(TOP).def \
  CHECK_SPEF_SS=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef CHECK_SPEF_FF=$(ECO_SIGNOFF_DIR)/parasitics/FF.spef \
  CHECK_SPARES_USED=$(ECO_FLOW)/metal_eco.rpt

eco-checks-final:
	$(eco_make) -k checks-rtl checks-layout check-spares-final $(eco_checks)
	$(MAKE) --no-print-directory eco-faults eco-mutants eco-plan-fault eco-spares-fault

# The plan must refuse a patched synthesis whose flag the spares' logic does
# not give: here the clear taken from data bit 3, a fault of the bench's set.
eco_plan_fault_dir = build/eco/plan_fault

eco-plan-fault: eco-tree
	@rm -rf $(eco_plan_fault_dir) && mkdir -p $(eco_plan_fault_dir)/tree
	cp -r $(ECO_TREE)/rtl $(eco_plan_fault_dir)/tree/
	patch -p1 -F0 -N -s -d $(eco_plan_fault_dir)/tree < $(ECO_CHANGE)/faults/bit3_clears.patch
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(eco_plan_fault_dir)/synth \
	  RTL_FILES="$(patsubst rtl/%,$(eco_plan_fault_dir)/tree/rtl/%,$(RTL_FILES))" > $(eco_plan_fault_dir)/synth.log
	! $(PYTHON_EXE) flow/eco_plan.py $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).def $(eco_plan_fault_dir)/synth/$(TOP).v \
	  $(eco_plan_fault_dir)/plan.tcl $(eco_plan_fault_dir)/plan.rpt $(eco_libs) > $(eco_plan_fault_dir)/plan.log 2>&1
	grep -q 'no net of the STATUS clear gives the flag' $(eco_plan_fault_dir)/plan.log
	@echo "eco-plan-fault: the plan refused the synthesis of a flag cleared by data bit 3"

# Without the list of used spares, the spare check must fail on their inputs.
eco-spares-fault:
	! CHECK_DB=$(ECO_FINAL)/$(TOP).odb CHECK_SPARES_REF=$(ECO_FLOW)/spares.def \
	  $(check_spares) > build/eco/spares_fault.log 2>&1
	grep -q 'input D is not tied' build/eco/spares_fault.log
	@echo "eco-spares-fault: the spare check failed on the used spares when they were not listed"

# The README's picture of the changed block, its used spares ringed
eco-doc-picture:
	$(eco_make) doc-picture PICTURE_MARK=$(ECO_FLOW)/metal_eco.rpt PICTURE_TITLE="$(TOP) 1.2, routed"

# Views of the changed block into views/, the hand-off of release 1.2
eco-views-commit:
	$(eco_make) views-commit

eco-signoff-run:
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The metal-only change after the release's own sign-off: layout, paths,
# views, the whole sign-off run and the own checks
eco-signoff: eco-layout
	$(MAKE) --no-print-directory eco-paths
	$(MAKE) --no-print-directory eco-views
	-$(MAKE) --no-print-directory eco-signoff-run; echo $$? > build/eco/signoff.status
	$(MAKE) --no-print-directory eco-checks-final
	test "$$(cat build/eco/signoff.status)" = 0

# ----------------------------------------------------------------------------
# Worst path of each class on sign-off's parasitics
# ----------------------------------------------------------------------------
# classes-routed reads the timing groups' run on the routed block before the
# ECO, classes-final the whole run on the final block.
class_corners = SS FF

# $(call class_run,NAME,DATABASE,SIGN-OFF FOLDER)
class_run = for mode in $(modes); do for corner in $(class_corners); do \
  CLASS_CORNER=$$corner CLASS_MODE=$$mode CLASS_DIR=build/classes/$(1) CLASS_DB=$(2) \
  CLASS_SPEF=$(3)/parasitics/$$corner.spef CLASS_SIGNOFF=$(3)/timing/$$mode/$$corner/sta.tsv \
  $(LAYOUT) flow/path_classes.tcl > build/classes/$(1).$$mode.$$corner.log 2>&1 \
  || { tail -20 build/classes/$(1).$$mode.$$corner.log; exit 1; }; done; done; \
  cat build/classes/$(1)/*.classes

.PHONY: classes-routed classes-final
classes-routed:
	@mkdir -p build/classes
	@$(call class_run,routed,$(FLOW_DIR)/final.odb,build/signoff_timing)

classes-final:
	@mkdir -p build/classes
	@$(call class_run,final,$(FINAL_DIR)/$(TOP).odb,build/signoff/$(TOP))

# ----------------------------------------------------------------------------
# Hold estimates at global route against sign-off
# ----------------------------------------------------------------------------
# Each end's hold slack at FF in the repair session's view, against
# sign-off's on the finished block, for the ends within 40 ps at sign-off.
GAP_SIGNOFF ?= build/signoff/$(TOP)/timing/func/FF/sta.tsv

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
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_JOBS   ?= 8
CI_DIR         ?= build/ci

.PHONY: ci signoff release signoff-timing signoff-run checks-final

# The test command: design, bench, mutants and coverage, the model's checks,
# the bench from random starts with its fault tests, the release 1.2 patch's
# bench (short) and fault tests on the patched RTL, the flow through global
# placement, stitching and spares with its checks, the equivalence of that
# netlist with the RTL, and the constraints on the placed DEF.
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_DIR)/function
	$(MAKE) --no-print-directory -C model check fault cases-check
	$(MAKE) --no-print-directory -C tb random-start assert-fault bench-fault
	$(MAKE) --no-print-directory eco-bench-short eco-faults
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory equiv-place equiv-fault
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/spares.def --out $(CI_DIR)/early
	@echo "ci: 7 passed, 0 failed"

# Timing groups alone, whose parasitics the ECO reads
signoff-timing: layout
	-signoff run $(SIGNOFF_CONFIG) --only slack,clocks,electrical,parasitics,corners,sdc,constrained,exceptions \
	  -j $(SIGNOFF_JOBS) --out build/signoff_timing

# Own checks on the final layout and its netlist, and their fault tests
final_checks = CHECK_NETLIST=$(FINAL_DIR)/$(TOP).v CHECK_DEF=$(FINAL_DIR)/$(TOP).def \
  CHECK_SPEF_SS=build/signoff/$(TOP)/parasitics/SS.spef CHECK_SPEF_FF=build/signoff/$(TOP)/parasitics/FF.spef

checks-final:
	$(MAKE) --no-print-directory -k checks check-spares-final $(final_checks)
	$(MAKE) --no-print-directory check-faults-own check-views-faults picture-fault $(final_checks)

# Whole rebuild: layout, ECO on sign-off's parasitics, views, the whole
# sign-off run, then the project's own checks.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the figures.
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff: signoff-timing
	$(MAKE) --no-print-directory classes-routed
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory views
	-$(MAKE) --no-print-directory signoff-run; echo $$? > build/signoff.status
	$(MAKE) --no-print-directory classes-final hold-gap
	$(MAKE) --no-print-directory checks-final
	$(MAKE) --no-print-directory eco-signoff
	test "$$(cat build/signoff.status)" = 0

# Release: the whole rebuild under the release bars, with nothing open
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
