# ============================================================================
# views.mk : hand-off views of the final database and their checks
# ============================================================================

VIEWS_DIR       ?= $(FLOW_DIR)/views
VIEWS_COMMITTED ?= views
VIEWS_RUN       ?= clean_rebuild_signoff

# Each grade, the base part and the 1.2 GHz grade, gets its own constraints
# and timing views, named after its constraint files with the part's name
# in front, such as evansite_cfr_parity_1200_SS.lib.
OUTLINE         ?= $(TOP)
OUTLINE_SUFFIX  ?= $(patsubst $(TOP)%,%,$(OUTLINE))
# The views' own name: the layout's, or a metal-only change's of it
VIEW_NAME       ?= $(OUTLINE)
view_corners     = SS TT FF
view_modes       = func scan_shift
view_parts       = $(VIEW_NAME) $(VIEW_NAME)_1200
# $(call part_sdc,PART,MODE): the committed constraints of a view part
part_sdc         = constraints/$(patsubst $(VIEW_NAME)%,$(TOP)%,$(1)).$(2).sdc
view_work        = $(VIEWS_DIR)/work
view_layout      = $(FLOW_DIR)/final.odb
view_parasitics  = $(FINAL_DIR)/$(TOP).spef
view_libs        = $(foreach part,$(view_parts),$(foreach corner,$(view_corners),$(part)_$(corner).lib))
view_files       = $(VIEW_NAME).gds $(VIEW_NAME).v $(VIEW_NAME).spef $(VIEW_NAME).lef $(VIEW_NAME).clock.rpt \
                   $(foreach part,$(view_parts),$(foreach mode,$(view_modes),$(part).$(mode).sdc)) \
                   $(view_libs)
view_committed   = $(VIEW_NAME).lef $(view_libs)

.PHONY: views check-views check-views-faults check-views-repeat views-commit views-change doc-ports doc-clocks doc-units

# $(call view_session,SCRIPT,LOG,VARIABLES)
view_session = $(3) $(LAYOUT) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# ----------------------------------------------------------------------------
# Layout, netlist and parasitics
# ----------------------------------------------------------------------------
# ASAP7 has one set of RC rules, so the one extraction serves every corner.
$(VIEWS_DIR)/$(VIEW_NAME).gds: $(FINAL_DIR)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(VIEW_NAME).v $(VIEWS_DIR)/$(VIEW_NAME).spef: $(VIEWS_DIR)/$(VIEW_NAME).%: $(view_layout) $(view_parasitics)
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$(TOP).$* $@

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------
# Each corner's session records the register that the committed constraints
# pick and the arrivals at every register; the mode's file then names each
# corner's pick, with every value resolved.
# $(eval $(call arrival_rule,PART,MODE,CORNER))
define arrival_rule
$(view_work)/arrivals.$(1).$(2).$(3).txt: $(view_layout) $(view_parasitics) $(SDC_FILES) flow/settings.tcl flow/handoff_sdc.tcl
	@mkdir -p $$(@D)
	@echo "views: reference registers, $(1) $(2) at $(3)"
	@$$(call view_session,flow/handoff_sdc.tcl,$$(@:.txt=.log),VIEW_CORNER=$(3) VIEW_SDC=$(call part_sdc,$(1),$(2)) VIEW_OUT=$$@)
endef
$(foreach part,$(view_parts),$(foreach mode,$(view_modes),$(foreach corner,$(view_corners),\
  $(eval $(call arrival_rule,$(part),$(mode),$(corner))))))

# $(eval $(call handoff_sdc_rule,PART,MODE))
define handoff_sdc_rule
$(VIEWS_DIR)/$(1).$(2).sdc $(view_work)/$(1).$(2).no_driver.sdc: \
    $(foreach corner,$(view_corners),$(view_work)/arrivals.$(1).$(2).$(corner).txt) $(SDC_FILES) flow/resolve_sdc.tcl
	tclsh flow/resolve_sdc.tcl $(call part_sdc,$(1),$(2)) $(VIEWS_DIR)/$(1).$(2).sdc $(view_work)/$(1).$(2).no_driver.sdc \
	  $(foreach corner,$(view_corners),$(view_work)/arrivals.$(1).$(2).$(corner).txt)
endef
$(foreach part,$(view_parts),$(foreach mode,$(view_modes),$(eval $(call handoff_sdc_rule,$(part),$(mode)))))

# ----------------------------------------------------------------------------
# Timing views and abstract
# ----------------------------------------------------------------------------
# $(eval $(call timing_view_rule,PART,CORNER))
define timing_view_rule
$(VIEWS_DIR)/$(1)_$(2).lib: $(view_layout) $(view_parasitics) $(view_work)/$(1).func.no_driver.sdc flow/settings.tcl flow/views.tcl
	@echo "views: timing view $(1) at $(2)"
	@$$(call view_session,flow/views.tcl,$(view_work)/views_$(1)_$(2).log,VIEW_CORNER=$(2) VIEW_LIBRARY=$(1)_$(2) \
	  VIEW_SDC=$(view_work)/$(1).func.no_driver.sdc VIEWS_DIR=$(VIEWS_DIR))
endef
$(foreach part,$(view_parts),$(foreach corner,$(view_corners),$(eval $(call timing_view_rule,$(part),$(corner)))))

$(VIEWS_DIR)/$(VIEW_NAME).lef: $(view_layout) flow/settings.tcl flow/abstract_lef.tcl
	@mkdir -p $(view_work)
	@echo "views: abstract"
	@$(call view_session,flow/abstract_lef.tcl,$(view_work)/abstract.log,VIEWS_DIR=$(VIEWS_DIR))
	@if [ $(VIEW_NAME) != $(OUTLINE) ]; then mv $(VIEWS_DIR)/$(OUTLINE).lef $@; fi

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
$(view_work)/clock.%.txt: $(view_layout) $(view_parasitics) $(SDC_FILES) flow/settings.tcl flow/clock_arrivals.tcl
	@mkdir -p $(@D)
	@echo "views: clock arrivals at $*"
	@$(call view_session,flow/clock_arrivals.tcl,$(view_work)/clock.$*.log,CLOCK_CORNER=$* CLOCK_OUT=$@)

$(VIEWS_DIR)/$(VIEW_NAME).clock.rpt: $(view_work)/clock.SS.txt $(view_work)/clock.FF.txt flow/clock_report.tcl
	tclsh flow/clock_report.tcl $@ $(view_work)/clock.SS.txt $(view_work)/clock.FF.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every port path is timed with the committed and with the hand-off
# constraints, one corner a session, and the slacks must agree.
slack_dir = $(view_work)/slacks
slack_sdc_committed = $(call part_sdc,$(1),$(2))
slack_sdc_handoff   = $(VIEWS_DIR)/$(1).$(2).sdc
slack_sdc_faulty    = $(view_work)/faults/$(1).$(2).sdc

# $(eval $(call slack_rule,PART,MODE,CORNER,KIND))
define slack_rule
$(slack_dir)/$(1).$(2).$(3).$(4).txt: $(view_layout) $(view_parasitics) $$(call slack_sdc_$(4),$(1),$(2)) $(SDC_FILES) \
    flow/settings.tcl flow/port_slacks.tcl
	@mkdir -p $$(@D)
	@$$(call view_session,flow/port_slacks.tcl,$$(@:.txt=.log),SLACK_CORNER=$(3) SLACK_SDC=$$(call slack_sdc_$(4),$(1),$(2)) SLACK_OUT=$$@)
endef
$(foreach part,$(view_parts),$(foreach mode,$(view_modes),$(foreach corner,SS FF,$(foreach kind,committed handoff,\
  $(eval $(call slack_rule,$(part),$(mode),$(corner),$(kind)))))))
$(foreach corner,SS FF,$(eval $(call slack_rule,$(VIEW_NAME),func,$(corner),faulty)))

slack_pairs = $(foreach part,$(view_parts),$(foreach mode,$(view_modes),$(foreach corner,SS FF,\
  $(part)/$(mode)/$(corner) $(slack_dir)/$(part).$(mode).$(corner).committed.txt $(slack_dir)/$(part).$(mode).$(corner).handoff.txt)))

$(VIEWS_DIR)/port_slacks.rpt: $(filter %.txt,$(slack_pairs)) flow/check_port_slacks.py
	$(PYTHON_EXE) flow/check_port_slacks.py $@ $(slack_pairs)

$(VIEWS_DIR)/abstract.rpt: $(VIEWS_DIR)/$(VIEW_NAME).lef $(view_layout) flow/check_abstract.py
	$(PYTHON_EXE) flow/check_abstract.py $< $(FINAL_DIR)/$(TOP).def $(FLOW_DIR)/floorplan.rpt $@

check-views: $(VIEWS_DIR)/port_slacks.rpt $(VIEWS_DIR)/abstract.rpt

views: $(addprefix $(VIEWS_DIR)/,$(view_files)) check-views
	@ls $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Fault tests
# ----------------------------------------------------------------------------
# The slack check must fail on a hand-off file with one budget changed by a
# picosecond and on a table with one port missing; the abstract check on an
# abstract with a pin on another layer, a pin missing, an M3 obstruction in
# the keep-out (a rectangle inside both layouts' keep-outs) and no M6
# obstruction.
fault_view_dir = $(view_work)/faults

$(fault_view_dir)/$(VIEW_NAME).func.sdc: $(VIEWS_DIR)/$(VIEW_NAME).func.sdc
	@mkdir -p $(@D)
	sed 's/-max 518.0 \[get_ports frame_sync\]/-max 519.0 [get_ports frame_sync]/' $< > $@
	@test "$$(diff $< $@ | grep -c '^<')" -eq 1

check-views-faults: $(foreach corner,SS FF,$(slack_dir)/$(VIEW_NAME).func.$(corner).committed.txt $(slack_dir)/$(VIEW_NAME).func.$(corner).faulty.txt) \
                    $(VIEWS_DIR)/$(VIEW_NAME).lef flow/check_port_slacks.py flow/check_abstract.py
	@mkdir -p $(fault_view_dir)
	@! $(PYTHON_EXE) flow/check_port_slacks.py $(fault_view_dir)/budget.rpt \
	  $(foreach corner,SS FF,func/$(corner) $(slack_dir)/$(VIEW_NAME).func.$(corner).committed.txt $(slack_dir)/$(VIEW_NAME).func.$(corner).faulty.txt) \
	  > $(fault_view_dir)/budget.log
	@test "$$(grep -c '^FAIL func/[SF][SF]: frame_sync setup' $(fault_view_dir)/budget.rpt)" -eq 4
	@! grep '^FAIL func/[SF][SF]: [^f2]' $(fault_view_dir)/budget.rpt
	@grep -v '^port scan_en ' $(slack_dir)/$(VIEW_NAME).func.SS.committed.txt | awk '$$1 == "ports" { $$2 = $$2 - 1 } 1' \
	  > $(fault_view_dir)/missing_port.txt
	@! $(PYTHON_EXE) flow/check_port_slacks.py $(fault_view_dir)/missing_port.rpt \
	  func/SS $(slack_dir)/$(VIEW_NAME).func.SS.committed.txt $(fault_view_dir)/missing_port.txt > $(fault_view_dir)/missing_port.log
	@grep -q 'port scan_en is missing with the hand-off constraints' $(fault_view_dir)/missing_port.rpt
	@sed -e '/^  PIN clk$$/,/^  END clk$$/ s/LAYER M5/LAYER M4/' -e '/^  PIN scan_en$$/,/^  END scan_en$$/d' \
	  -e '/^    LAYER M3 ;$$/a\      RECT  200 90 210 100 ;' -e '/^    LAYER M6 ;$$/,/^    LAYER M7 ;$$/{/RECT/d}' \
	  $(VIEWS_DIR)/$(VIEW_NAME).lef > $(fault_view_dir)/$(VIEW_NAME).lef
	@! $(PYTHON_EXE) flow/check_abstract.py $(fault_view_dir)/$(VIEW_NAME).lef $(FINAL_DIR)/$(TOP).def $(FLOW_DIR)/floorplan.rpt \
	  $(fault_view_dir)/abstract.rpt > $(fault_view_dir)/abstract.log
	@grep -q 'pin clk is on M4' $(fault_view_dir)/abstract.rpt
	@grep -q 'pin scan_en of the DEF is missing' $(fault_view_dir)/abstract.rpt
	@grep -q 'on M3 overlaps the keep-out' $(fault_view_dir)/abstract.rpt
	@grep -q 'obstructions on M6 cover 0.0' $(fault_view_dir)/abstract.rpt
	@echo "check-views-faults: the slack check failed on the changed budget and the missing port, the abstract check on each fault"

# Two builds of the views from one database must be identical. The second
# build takes the layout as it stands, since make passes no -o down.
check-views-repeat: views
	rm -rf $(VIEWS_DIR)/repeat
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -o $(view_layout) -o $(view_parasitics) $(addprefix $(VIEWS_DIR)/repeat/,$(filter-out $(VIEW_NAME).gds $(VIEW_NAME).v $(VIEW_NAME).spef,$(view_files))) \
	  VIEWS_DIR=$(VIEWS_DIR)/repeat
	@for file in $(filter-out $(VIEW_NAME).gds $(VIEW_NAME).v $(VIEW_NAME).spef,$(view_files)); do \
	  cmp $(VIEWS_DIR)/$$file $(VIEWS_DIR)/repeat/$$file || exit 1; done
	@echo "check-views-repeat: every generated view is identical in two builds"

# ----------------------------------------------------------------------------
# Committed views and the integration notes' pin table
# ----------------------------------------------------------------------------
views-commit: views
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(addprefix $(VIEWS_DIR)/,$(view_committed)) $(VIEWS_COMMITTED)/

# How the built timing views differ from the committed ones, for the record
# of a release that keeps the ports; the abstract must be the same file.
views-change: views
	cmp $(VIEWS_DIR)/$(VIEW_NAME).lef $(VIEWS_COMMITTED)/$(VIEW_NAME).lef
	@echo "views-change: the abstract equals the committed one"
	@for corner in SS TT FF; do \
	  $(PYTHON_EXE) flow/liberty_change.py $(VIEWS_COMMITTED)/$(VIEW_NAME)_$$corner.lib $(VIEWS_DIR)/$(VIEW_NAME)_$$corner.lib \
	    $(VIEWS_DIR)/liberty_change_$$corner.rpt > /dev/null || exit 1; \
	  echo "$$corner: $$(sed -n 2,3p $(VIEWS_DIR)/liberty_change_$$corner.rpt | tr '\n' ' ')largest $$(sed -n 5p $(VIEWS_DIR)/liberty_change_$$corner.rpt)"; \
	done

doc-ports: $(view_layout) flow/port_table.py flow/check_abstract.py
	DOC_APPENDIX=$(if $(OUTLINE_SUFFIX),C,A) $(PYTHON_EXE) flow/port_table.py $(FINAL_DIR)/$(TOP).def $(VIEWS_RUN) \
	  doc/ports$(OUTLINE_SUFFIX).rst

doc-units: $(FINAL_DIR)/$(TOP).def flow/unit_spans.py
	$(PYTHON_EXE) flow/unit_spans.py $(FINAL_DIR)/$(TOP).def $(VIEWS_RUN) doc/units$(OUTLINE_SUFFIX).rst

doc-clocks: $(view_work)/clock.SS.txt $(view_work)/clock.FF.txt flow/clock_report.tcl
	CLOCK_RUN=$(VIEWS_RUN) DOC_APPENDIX=$(if $(OUTLINE_SUFFIX),D,B) tclsh flow/clock_report.tcl doc/clocks$(OUTLINE_SUFFIX).rst $(view_work)/clock.SS.txt $(view_work)/clock.FF.txt
