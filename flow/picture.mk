# ============================================================================
# picture.mk : layout pictures of the placed and routed block
# ============================================================================

ifeq ($(and $(FLOW_DIR),$(FINAL_DIR),$(TOP)),)
$(error flow/picture.mk needs FLOW_DIR, FINAL_DIR and TOP set before it is included)
endif

# The layout's name: the 2:1 layout's or the derivative's
OUTLINE        ?= $(TOP)
OUTLINE_SUFFIX ?= $(patsubst $(TOP)%,%,$(OUTLINE))
PICTURE_DIR    ?= build/picture
DOC_LAYOUT     ?= doc/layout$(OUTLINE_SUFFIX).png
DOC_FLOORPLAN  ?= doc/floorplan$(OUTLINE_SUFFIX).png

picture_script  = flow/picture.py
picture_inputs  = $(picture_script) flow/picture.mk
placed_options  = --width 1400 --labels --title "$(OUTLINE), placed"
# PICTURE_MARK names a record whose cells get rings: the macro gates of the
# placement by default, or a metal change's used spares
PICTURE_MARK       ?= $(FLOW_DIR)/macro_gates.rpt
PICTURE_MARK_LABEL ?= SRAM clock gate
PICTURE_TITLE      ?= $(OUTLINE), routed
mark_options    = $(if $(PICTURE_MARK),--mark $(PICTURE_MARK) --mark-label "$(PICTURE_MARK_LABEL)")
routed_options  = --width 1000 --wires --title "$(PICTURE_TITLE)" $(mark_options)
detail_options  = --width 1600 --wires --labels --title "$(OUTLINE), routed"

.PHONY: picture doc-picture doc-floorplan picture-fault trial-pictures

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
# The old picture is deleted first, so a run that fails leaves none behind.
# A DEF missing when make starts puts FORCE in its place, so the rule still
# runs and fails.
picture_def = $(or $(wildcard $(1)),FORCE)

# draw DEF PNG LOG OPTIONS
define draw
	@mkdir -p $(dir $(2)) $(dir $(3))
	@rm -f $(2)
	@test -f $(1) || { echo "picture: no DEF at $(1)" >&2; exit 1; }
	@$(PYTHON_EXE) $(picture_script) $(4) $(1) $(2) > $(3) 2>&1 || { tail -20 $(3); rm -f $(2); exit 1; }
	@tail -1 $(3)
endef

# ----------------------------------------------------------------------------
# Flow pictures
# ----------------------------------------------------------------------------
picture: $(FLOW_DIR)/place.odb $(call picture_def,$(FLOW_DIR)/place.def) $(picture_inputs)
	$(call draw,$(FLOW_DIR)/place.def,$(FLOW_DIR)/place.png,$(FLOW_DIR)/picture.log,$(placed_options))

$(FINAL_DIR)/$(TOP).png: $(FLOW_DIR)/final.odb $(call picture_def,$(FINAL_DIR)/$(TOP).def) $(picture_inputs)
	$(call draw,$(FINAL_DIR)/$(TOP).def,$@,$(FINAL_DIR)/picture.log,$(detail_options))

# ----------------------------------------------------------------------------
# Document pictures
# ----------------------------------------------------------------------------
# Drawn from the DEFs as they stand, committed after a release run
doc-picture:
	$(call draw,$(FINAL_DIR)/$(TOP).def,$(DOC_LAYOUT),$(PICTURE_DIR)/layout.log,$(routed_options))

doc-floorplan:
	$(call draw,$(FLOW_DIR)/place.def,$(DOC_FLOORPLAN),$(PICTURE_DIR)/floorplan.log,$(placed_options))

# A layout's trial pictures for its floorplan record: the placed block, the
# cell density at global placement in 5 um bins, and the gcell edges left
# over their adjusted capacity after global route's repair
TRIAL_PICTURES ?= runs/$(patsubst $(TOP)_%,%,$(OUTLINE))_floorplan
trial_title     = $(OUTLINE), trial at $(shell sed -n 's/^rows *//p' $(FLOW_DIR)/floorplan.rpt) rows

trial_placed   = --width 1400 --labels --title "$(trial_title), placed"
trial_density  = --width 1400 --density 5 --title "$(trial_title), cell density at global placement"
trial_overflow = --width 1400 --congestion $(FLOW_DIR)/global_route_congestion_final.rpt \
                 --title "$(trial_title), global route after repair"

trial-pictures:
	$(call draw,$(FLOW_DIR)/place.def,$(TRIAL_PICTURES)_placed.png,$(PICTURE_DIR)/trial_placed.log,$(trial_placed))
	$(call draw,$(FLOW_DIR)/global_place.def,$(TRIAL_PICTURES)_density.png,$(PICTURE_DIR)/trial_density.log,$(trial_density))
	$(call draw,$(FLOW_DIR)/global_route.def,$(TRIAL_PICTURES)_overflow.png,$(PICTURE_DIR)/trial_overflow.log,$(trial_overflow))

# ----------------------------------------------------------------------------
# Fault test
# ----------------------------------------------------------------------------
# A missing DEF must fail and take the old picture with it, and a DEF whose
# keep-out obstructions were dropped must fail too. The first case runs this
# file alone, so that no rule of the flow can start.
fault_pictures = $(PICTURE_DIR)/fault

picture-fault: $(picture_inputs)
	@rm -rf $(fault_pictures)
	@mkdir -p $(fault_pictures)
	@echo stale > $(fault_pictures)/layout.png
	! $(MAKE) --no-print-directory -f flow/picture.mk doc-picture TOP=$(TOP) PYTHON_EXE=$(PYTHON_EXE) \
	  FLOW_DIR=$(fault_pictures) FINAL_DIR=$(fault_pictures)/missing PICTURE_DIR=$(fault_pictures) \
	  DOC_LAYOUT=$(fault_pictures)/layout.png > $(fault_pictures)/missing.log 2>&1
	grep -q 'no DEF at' $(fault_pictures)/missing.log
	test ! -e $(fault_pictures)/layout.png
	test -f $(FLOW_DIR)/place.def
	grep -v -E '^ +- LAYER M[1-7] ' $(FLOW_DIR)/place.def > $(fault_pictures)/no_keepout.def
	! $(PYTHON_EXE) $(picture_script) $(fault_pictures)/no_keepout.def $(fault_pictures)/no_keepout.png \
	  > $(fault_pictures)/no_keepout.log 2>&1
	grep -q 'no keep-out' $(fault_pictures)/no_keepout.log
	test ! -e $(fault_pictures)/no_keepout.png
	@echo "picture-fault: both faults caught"
