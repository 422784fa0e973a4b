# ============================================================================
# checks.mk : scan shift, reset state and clock tree checks
# ============================================================================

CHECKS_DIR    ?= build/checks
CHECK_NETLIST ?= $(FLOW_DIR)/place.v
CHECK_CHAINS  ?= $(FLOW_DIR)/scan_chains.txt
CHECK_SYNTH   ?= $(SYNTH_DIR)/$(TOP).v
CHECK_DEF     ?= $(FLOW_DIR)/place.def
CHECK_SPEF_SS ?=
CHECK_SPEF_FF ?=
CHECK_JOBS    ?= 3

include tools/checks_sim.mk

.PHONY: checks checks-rtl checks-layout check-faults-own \
        check-scan-shift check-reset-rtl check-reset-synth check-reset-netlist check-clock-tree check-macro-power check-macro-power-1200 \
        fault-scan-shift fault-reset-state fault-reset-parity fault-reset-held fault-clock-tree fault-macro-power

checks: checks-rtl checks-layout check-floorplan

checks-rtl: check-scan-shift check-reset-rtl check-reset-synth check-reset-netlist

checks-layout: check-clock-tree check-macro-power check-macro-power-1200

# A check passes only when its tool ended cleanly and printed its PASS line.
# $(call verdict,NAME,REPORT), after status=$$? in the same shell
verdict = if [ $$status -eq 0 ] && grep -q "^PASS $(1):" $(2); then grep "^PASS $(1):" $(2); \
  else grep '^FAIL ' $(2) || echo "FAIL $(1): ended with status $$status and no verdict" | tee -a $(2); exit 1; fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit models only RVT, so each Vt gets a renamed copy at run time. The
# sequential outputs get 10 ps, so that a flop behind zero-delay clock
# buffers does not take its neighbour's new value on the same edge.
kit_cell_models = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
                  $(PLATFORM_DIR)/verilog/stdcell/empty.v
cell_models     = $(CHECKS_DIR)/cells/asap7_cells.v
macro_models    = $(sort $(wildcard tb/macros/*.v))

$(cell_models): $(kit_cell_models) checks/checks.mk
	@mkdir -p $(@D)
	@for vt in R L SL; do \
	  for file in $(kit_cell_models); do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' $$file || exit 1; \
	  done; \
	done > $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Compiled without optimization: the build takes a third of the time and the
# run stays under a minute.
# $(call build_scan_sim,NETLIST,DIR)
build_scan_sim = timeout 3600 verilator --binary --timing -j $(CHECK_JOBS) --build-jobs $(CHECK_JOBS) \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
  --top-module scan_shift_tb -Mdir $(2)/obj -o scan_shift_sim \
  checks/scan_shift_tb.sv $(cell_models) $(macro_models) $(1) > $(2)/build.log 2>&1 \
  || { tail -20 $(2)/build.log; echo "FAIL scan_shift: the simulator build stopped"; exit 1; }

# $(call run_scan_sim,DIR)
run_scan_sim = timeout 900 $(1)/obj/scan_shift_sim +chains=$(CHECK_CHAINS) +seed=1 +verilator+rand+reset+2 \
  > $(1)/run.log 2>&1

scan_dir = $(CHECKS_DIR)/scan

# The stamp follows the netlist's content and path, so a change of
# CHECK_NETLIST rebuilds the simulation.
$(scan_dir)/netlist.stamp: $(CHECK_NETLIST) FORCE
	@mkdir -p $(@D)
	@sha256sum $(CHECK_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(scan_dir)/obj/scan_shift_sim: $(scan_dir)/netlist.stamp checks/scan_shift_tb.sv $(cell_models) $(macro_models)
	@mkdir -p $(scan_dir)
	@echo "checks: building the scan shift simulation of $(CHECK_NETLIST)"
	@$(call build_scan_sim,$(CHECK_NETLIST),$(scan_dir))

check-scan-shift: $(scan_dir)/obj/scan_shift_sim $(CHECK_CHAINS)
	@$(call run_scan_sim,$(scan_dir)); status=$$?; \
	grep -E '^(chain|PASS|FAIL) ' $(scan_dir)/run.log > $(CHECKS_DIR)/scan_shift.rpt; \
	$(call verdict,scan_shift,$(CHECKS_DIR)/scan_shift.rpt)

# ----------------------------------------------------------------------------
# Reset state in four states
# ----------------------------------------------------------------------------
# Each design runs twice, with the table parity check disabled and with
# PARITY_CONTROL written to 7 through the ring (check enabled, both inverts
# set). Each run has its own report, and the check's report joins them.
reset_dir      = $(CHECKS_DIR)/reset
reset_controls = disabled:0 enabled:7

# $(call reset_state,NAME,DESIGN_FILES[,PLUSARGS])
reset_state = result=0; \
  for control in $(reset_controls); do label=$$(echo $$control | cut -d: -f1); value=$$(echo $$control | cut -d: -f2); \
    $(call four_state_sim,reset_state_tb,+name=reset_state_$(1)_$$label +parity_control=$$value $(3) \
      checks/reset_state_tb.sv $(2) $(macro_models) $(cell_models),$(reset_dir)/$(1)_$$label.log); status=$$?; \
    grep -E '^(PASS|FAIL) ' $(reset_dir)/$(1)_$$label.log > $(reset_dir)/$(1)_$$label.rpt; \
    ( $(call verdict,reset_state_$(1)_$$label,$(reset_dir)/$(1)_$$label.rpt) ) || result=1; \
  done; cat $(reset_dir)/$(1)_*.rpt > $(CHECKS_DIR)/reset_state_$(1).rpt; exit $$result

check-reset-rtl: $(cell_models)
	@mkdir -p $(reset_dir)
	@$(call reset_state,rtl,$(RTL_FILES))

check-reset-synth: $(cell_models) $(CHECK_SYNTH)
	@mkdir -p $(reset_dir)
	@$(call reset_state,synth,$(CHECK_SYNTH))

# The final netlist is not a prerequisite, so that the check never starts a
# layout. A missing file fails it.
check-reset-netlist: $(cell_models)
	@mkdir -p $(reset_dir)
	@test -f $(CHECK_NETLIST) || { echo "FAIL reset_state_netlist: $(CHECK_NETLIST) is missing" \
	  | tee $(CHECKS_DIR)/reset_state_netlist.rpt; exit 1; }
	@$(call reset_state,netlist,$(CHECK_NETLIST),+stitched)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# One OpenROAD session for each corner and mode; the report then joins them.
clock_dir      = $(CHECKS_DIR)/clock
clock_sessions = SS.func FF.func SS.scan_shift FF.scan_shift
clock_sdc_func       = $(SDC_FUNC)
clock_sdc_scan_shift = $(SDC_SHIFT)

# $(call clock_session,CORNER,MODE,DEF,SPEF,SDC,DIR)
clock_session = CLOCK_CORNER=$(1) CLOCK_MODE=$(2) CLOCK_DEF=$(3) CLOCK_SPEF=$(4) CLOCK_SDC=$(5) \
  CLOCK_OUT=$(6)/$(1).$(2).txt timeout 1800 openroad -threads 1 -exit -no_init checks/clock_tree.tcl \
  > $(6)/$(1).$(2).log 2>&1 \
  || { grep -E '^(\[ERROR|Error)' $(6)/$(1).$(2).log | tail -5; echo "FAIL clock_tree: the $(1) $(2) session stopped"; exit 1; }

define clock_rule
$(clock_dir)/$(1).$(2).txt: $(CHECK_DEF) $(CHECK_SPEF_$(1)) $(SDC_FILES) checks/clock_tree.tcl
	@mkdir -p $(clock_dir)
	@$$(call clock_session,$(1),$(2),$(CHECK_DEF),$(CHECK_SPEF_$(1)),$(clock_sdc_$(2)),$(clock_dir))
endef
$(foreach corner,SS FF,$(foreach mode,func scan_shift,$(eval $(call clock_rule,$(corner),$(mode)))))

check-clock-tree: $(foreach session,$(clock_sessions),$(clock_dir)/$(session).txt) checks/clock_report.tcl
	@tclsh checks/clock_report.tcl $(clock_dir) $(CHECKS_DIR)/clock_tree.rpt

# ----------------------------------------------------------------------------
# Macro power
# ----------------------------------------------------------------------------
# Sign-off's macro power on the workload against the estimate that the
# specification derives from each macro's access count (section 7.1), at
# each grade's clock
CHECK_POWER                  ?= build/signoff/$(OUTLINE)/power/instances.tsv
CHECK_POWER_1200             ?= build/signoff/$(OUTLINE)_1200/power/instances.tsv
MACRO_POWER_ESTIMATE_MW      ?= 12.84
MACRO_POWER_ESTIMATE_1200_MW ?= 13.94
MACRO_POWER_TOLERANCE        ?= 20

# $(call macro_power,INSTANCES,ESTIMATE,NAME)
macro_power = $(PYTHON_EXE) checks/power_report.py check $(1) $(2) \
  $(MACRO_POWER_TOLERANCE) $(CHECKS_DIR)/$(3).rpt > $(CHECKS_DIR)/$(3).log 2>&1; status=$$?; \
  cat $(CHECKS_DIR)/$(3).log >> $(CHECKS_DIR)/$(3).rpt; \
  $(call verdict,macro_power,$(CHECKS_DIR)/$(3).rpt)

check-macro-power: checks/power_report.py
	@mkdir -p $(CHECKS_DIR)
	@$(call macro_power,$(CHECK_POWER),$(MACRO_POWER_ESTIMATE_MW),macro_power)

check-macro-power-1200: checks/power_report.py
	@mkdir -p $(CHECKS_DIR)
	@$(call macro_power,$(CHECK_POWER_1200),$(MACRO_POWER_ESTIMATE_1200_MW),macro_power_1200)

# ----------------------------------------------------------------------------
# Fault tests
# ----------------------------------------------------------------------------
# Each check must fail on a copy of its input with a known fault, and fail
# for that fault's reason.
fault_dir = $(CHECKS_DIR)/faults

check-faults-own: fault-scan-shift fault-reset-state fault-reset-parity fault-reset-held fault-clock-tree fault-macro-power
	@echo "check-faults-own: every own check failed on its faulty input"

fault-scan-shift: $(CHECK_NETLIST) $(CHECK_CHAINS) checks/scan_fault.tcl checks/scan_shift_tb.sv $(cell_models)
	@mkdir -p $(fault_dir)/scan
	@tclsh checks/scan_fault.tcl $(CHECK_NETLIST) $(CHECK_CHAINS) $(fault_dir)/scan/netlist.v
	@$(call build_scan_sim,$(fault_dir)/scan/netlist.v,$(fault_dir)/scan)
	@! $(call run_scan_sim,$(fault_dir)/scan)
	@grep -q '^FAIL scan_shift:' $(fault_dir)/scan/run.log
	@grep -Eq '^chain 1: .* [1-9][0-9]* wrong' $(fault_dir)/scan/run.log
	@grep -Eq '^chain 5: .* [1-9][0-9]* wrong' $(fault_dir)/scan/run.log
	@grep -Eq '^chain 0: .* 0 wrong$$' $(fault_dir)/scan/run.log
	@echo "fault scan_shift: failed on the cut link of chain 1 and the swapped links of chain 5"

# The 78-stage valid delay of the delay line loses its reset. Unknown bits
# then still leave it ten cycles after the resets, with the parity check
# enabled.
fault-reset-state: $(cell_models) checks/reset_state_tb.sv
	@rm -rf $(fault_dir)/rtl
	@mkdir -p $(fault_dir)/rtl
	@cp $(RTL_FILES) $(fault_dir)/rtl/
	@sed -i "/^ *valid_delay <= '0;$$/d" $(fault_dir)/rtl/cfr_delay_line.sv
	@test "$$(diff rtl/cfr_delay_line.sv $(fault_dir)/rtl/cfr_delay_line.sv | grep -c '^<')" -eq 1
	@! $(call four_state_sim,reset_state_tb,+name=reset_state_rtl_enabled +parity_control=7 checks/reset_state_tb.sv \
	  $(addprefix $(fault_dir)/rtl/,$(notdir $(RTL_FILES))) $(macro_models) $(cell_models),$(fault_dir)/reset.log)
	@grep -q '^FAIL reset_state_rtl_enabled:' $(fault_dir)/reset.log
	@grep -q 'out_valid is' $(fault_dir)/reset.log
	@echo "fault reset_state: failed on the delay line without its valid reset"

# PARITY_CONTROL ignores its writes and keeps its reset value, so the
# check is never enabled: the enabled run must fail on its read-back, and
# the disabled run must pass.
fault-reset-parity: $(cell_models) checks/reset_state_tb.sv
	@rm -rf $(fault_dir)/parity
	@mkdir -p $(fault_dir)/parity/rtl
	@cp $(RTL_FILES) $(fault_dir)/parity/rtl/
	@sed -i 's/parity_control <= command_data\[2:0\];/parity_control <= 3'"'"'d0;/' $(fault_dir)/parity/rtl/cfr_config.sv
	@test "$$(diff rtl/cfr_config.sv $(fault_dir)/parity/rtl/cfr_config.sv | grep -c '^<')" -eq 1
	@! $(call four_state_sim,reset_state_tb,+name=reset_state_rtl_enabled +parity_control=7 checks/reset_state_tb.sv \
	  $(addprefix $(fault_dir)/parity/rtl/,$(notdir $(RTL_FILES))) $(macro_models) $(cell_models),$(fault_dir)/parity/enabled.log)
	@grep -q '^FAIL reset_state_rtl_enabled:' $(fault_dir)/parity/enabled.log
	@grep -q 'PARITY_CONTROL reads 00000000 after a write of 00000007' $(fault_dir)/parity/enabled.log
	@$(call four_state_sim,reset_state_tb,+name=reset_state_rtl_disabled +parity_control=0 checks/reset_state_tb.sv \
	  $(addprefix $(fault_dir)/parity/rtl/,$(notdir $(RTL_FILES))) $(macro_models) $(cell_models),$(fault_dir)/parity/disabled.log) \
	  || { tail -5 $(fault_dir)/parity/disabled.log; echo "fault reset_parity: the run with the check disabled failed"; exit 1; }
	@echo "fault reset_parity: the enabled run failed on PARITY_CONTROL without its write, the disabled run passed"

# The parity check counts the word that the macro holds in every cycle, not
# only a read's. The tables start unknown, so on the synthesized netlist,
# where an unknown condition is not taken as false, STATUS bit 6 and
# PARITY_ERROR turn unknown once the check is enabled, while the disabled
# run passes.
held_dir   = $(fault_dir)/held
held_files = $(addprefix $(held_dir)/rtl/,$(notdir $(RTL_FILES)))

fault-reset-held: $(cell_models) checks/reset_state_tb.sv
	@rm -rf $(held_dir)
	@mkdir -p $(held_dir)/rtl
	@cp $(RTL_FILES) $(held_dir)/rtl/
	@sed -i 's/{2{read_q & enable}}/{2{enable}}/' $(held_dir)/rtl/cfr_parity_check.sv
	@test "$$(diff rtl/cfr_parity_check.sv $(held_dir)/rtl/cfr_parity_check.sv | grep -c '^<')" -eq 1
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth SYNTH_DIR=$(held_dir)/synth RTL_FILES="$(held_files)" \
	  > $(held_dir)/synth.log 2>&1 || { tail -20 $(held_dir)/synth.log; exit 1; }
	@! $(call four_state_sim,reset_state_tb,+name=reset_state_synth_enabled +parity_control=7 checks/reset_state_tb.sv \
	  $(held_dir)/synth/$(TOP).v $(macro_models) $(cell_models),$(held_dir)/enabled.log)
	@grep -q '^FAIL reset_state_synth_enabled:' $(held_dir)/enabled.log
	@grep -q 'STATUS bits 6:5 are x0' $(held_dir)/enabled.log
	@$(call four_state_sim,reset_state_tb,+name=reset_state_synth_disabled +parity_control=0 checks/reset_state_tb.sv \
	  $(held_dir)/synth/$(TOP).v $(macro_models) $(cell_models),$(held_dir)/disabled.log) \
	  || { tail -5 $(held_dir)/disabled.log; echo "fault reset_held: the run with the check disabled failed"; exit 1; }
	@echo "fault reset_held: the enabled run of the netlist failed on a check of held words, with STATUS bit 6 unknown; the disabled run passed"

fault_clock_dir = $(fault_dir)/clock

$(fault_clock_dir)/faulty.def: $(CHECK_DEF) $(SDC_FILES) checks/clock_fault.tcl
	@mkdir -p $(fault_clock_dir)
	@tclsh checks/clock_fault.tcl $(CHECK_DEF) $(SDC_FUNC) $(SDC_SHIFT) $(fault_clock_dir)

define fault_clock_rule
$(fault_clock_dir)/$(1).$(2).txt: $(fault_clock_dir)/faulty.def checks/clock_tree.tcl
	@$$(call clock_session,$(1),$(2),$(fault_clock_dir)/faulty.def,,$(fault_clock_dir)/faulty.$(2).sdc,$(fault_clock_dir))
endef
$(foreach corner,SS FF,$(foreach mode,func scan_shift,$(eval $(call fault_clock_rule,$(corner),$(mode)))))

fault-clock-tree: $(foreach session,$(clock_sessions),$(fault_clock_dir)/$(session).txt) checks/clock_report.tcl
	@! tclsh checks/clock_report.tcl $(fault_clock_dir) $(fault_clock_dir)/clock_tree.rpt > $(fault_clock_dir)/report.log
	@for item in clock_skew_SS clock_skew_FF clock_insertion_SS macro_lead_SS macro_lead_FF hold_buffer_share slvt_share \
	  clock_slew_SS_func clock_slew_FF_func clock_slew_SS_scan_shift clock_slew_FF_scan_shift; do \
	  grep -q "^FAIL $$item:" $(fault_clock_dir)/report.log || { echo "fault clock_tree: $$item did not fail"; exit 1; }; \
	done
	@echo "fault clock_tree: every target failed on the renamed SLVT layout with a loaded macro clock net"

# Every macro drawing twice what sign-off measured
fault-macro-power: checks/power_report.py
	@mkdir -p $(fault_dir)
	@awk -F '\t' 'BEGIN { OFS = "\t" } $$2 ~ /^fake/ { $$6 = $$6 * 2 } { print }' $(CHECK_POWER) \
	  > $(fault_dir)/instances.tsv
	@! $(PYTHON_EXE) checks/power_report.py check $(fault_dir)/instances.tsv $(MACRO_POWER_ESTIMATE_MW) \
	  $(MACRO_POWER_TOLERANCE) $(fault_dir)/macro_power.rpt > $(fault_dir)/macro_power.log 2>&1
	@grep -q '^FAIL macro_power:' $(fault_dir)/macro_power.log
	@echo "fault macro_power: failed with every macro at twice sign-off's figure"
