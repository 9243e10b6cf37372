# project checks: scan shift, four-state reset and idle power
CHECK_THREADS := 4
C := build/checks
SRAM_MODELS = $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(addsuffix .v,$(SRAMS)))
CELL_MODELS = $(C)/cells/sg13g2_stdcell.v checks/cells/sg13g2_slgcp_1.v
BENCH_FILES = $(addprefix tb/santorini_dpd_tb,_if.sv _pkg.sv _handshake.sv .sv)
simulate = timeout $(3) poppy sim --threads $(2) --build-threads $(2) $(1)
check_layout = timeout 900 laypnr -exit -no_splash -threads $(CHECK_THREADS) -log $(2) $(1) > /dev/null

.PHONY: checks checks-b scan-shift scan-shift-b reset-x idle-power idle-power-b idle-power-bad
checks: scan-shift reset-x idle-power
checks-b: scan-shift-b reset-x idle-power-b

# cell models
# the clock gate's Liberty function is a state table, which read_liberty leaves out, so checks/cells models it
$(C)/cells/sg13g2_stdcell.v: $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(dir $@)
	@yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# scan shift through every chain of the placed database
# the SRAM models' timing checks fire on every zero-delay edge of a netlist, so netlists run with -nospecify
SCAN_DESIGN ?= $(B)/eco/eco.odb
SCAN_DIR ?= $(C)/scan
scan-shift: $(C)/cells/sg13g2_stdcell.v $(SCAN_DESIGN:.odb=.def)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@start=$$(date +%s); \
	DESIGN=$(SCAN_DESIGN) CELL_LIBS="$(TYP_LIBS)" REPORT=$(SCAN_DIR)/chains.rpt ORDER=$(SCAN_DIR)/order.txt \
	  NETLIST=$(SCAN_DIR)/shift.v $(call check_layout,checks/scan_chains.tcl,$(SCAN_DIR)/chains.log); \
	echo $$? > $(SCAN_DIR)/chains.status; \
	if [ -f $(SCAN_DIR)/chains.rpt ] && [ -f $(SCAN_DIR)/shift.v ]; then \
	  $(call simulate,$(CELL_MODELS) $(SRAM_MODELS) $(SCAN_DIR)/shift.v checks/scan_shift_tb.sv --top scan_shift_tb \
	    -nospecify +chains=$(SCAN_DIR)/chains.rpt,$(CHECK_THREADS),1200) > $(SCAN_DIR)/shift.log 2>&1; \
	  echo $$? > $(SCAN_DIR)/shift.status; \
	fi; \
	$(PYTHON) checks/scan_shift.py $(SCAN_DIR); status=$$?; \
	echo "scan-shift: $$(( $$(date +%s) - start )) s"; exit $$status

# four-state reset simulation of the RTL, with both resets and with each alone
# RESET_X_REPLACE names files that stand in for RTL files of the same name
RESET_X_REPLACE ?=
RESET_X_DIR ?= $(C)/reset_x
# CHECK_RTL_FILES names the RTL of the simulations, which a release's checks set in place of RTL_FILES: RTL_FILES
# feeds the content stamps of the layout stages, so setting it would rebuild the base layout from other sources
CHECK_RTL_FILES ?= $(RTL_FILES)
RESET_X_FILES = $(foreach file,$(CHECK_RTL_FILES),$(or $(filter %/$(notdir $(file)),$(RESET_X_REPLACE)),$(file)))
reset-x:
	@rm -rf $(RESET_X_DIR) && mkdir -p $(RESET_X_DIR)
	@start=$$(date +%s); \
	for resets in both adapt sample; do \
	  $(call simulate,$(RESET_X_FILES) checks/cells/sg13g2_slgcp_1.v $(SRAM_MODELS) checks/reset_x_tb.sv \
	    --top reset_x_tb +resets=$$resets,$(CHECK_THREADS),300) > $(RESET_X_DIR)/$$resets.log 2>&1; \
	  echo $$? > $(RESET_X_DIR)/$$resets.status; \
	done; \
	$(PYTHON) checks/reset_x.py $(RESET_X_DIR); status=$$?; \
	echo "reset-x: $$(( $$(date +%s) - start )) s"; exit $$status

# idle power against adaptation-run power, from the workload on the final netlist
# the RTL run gives the windows, and each window is simulated on the netlist in a run of its own, because the
# simulator writes activity from a start time to the end of the run
POWER_DESIGN ?= $(B)/eco/eco.odb
POWER_DIR ?= $(C)/power
POWER_RUN ?= +test=workload +case=workload +seed=1 +period_ns=7.692
POWER_EDIT ?=
POWER_THREADS ?= 2
power_simulate = $(call simulate,$(CELL_MODELS) $(SRAM_MODELS) $(POWER_DIR)/final.v $(BENCH_FILES) \
  --top santorini_dpd_tb -nospecify --cache $(POWER_DIR)/cache --activity $(POWER_DIR)/$(1).saif \
  --activity-scope santorini_dpd_tb.dut --activity-from $(2) -timeout $(3) $(POWER_RUN),$(POWER_THREADS),10800)
define power_check
rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR); \
	start=$$(date +%s); \
	$(call simulate,$(CHECK_RTL_FILES) checks/cells/sg13g2_slgcp_1.v $(SRAM_MODELS) $(BENCH_FILES) --top santorini_dpd_tb \
	  $(POWER_RUN),$(CHECK_THREADS),600) > $(POWER_DIR)/reference.log 2>&1; echo $$? > $(POWER_DIR)/reference.status; \
	DESIGN=$(POWER_DESIGN) NETLIST=$(POWER_DIR)/final.v NETLIST_EDIT=$(POWER_EDIT) \
	  $(call check_layout,checks/write_netlist.tcl,$(POWER_DIR)/netlist.log); \
	if $(PYTHON) checks/idle_power.py windows $(POWER_DIR) > $(POWER_DIR)/windows.txt && [ -f $(POWER_DIR)/final.v ]; then \
	  while read window from to; do \
	    ( $(call power_simulate,$$window,$$from,$$to) > $(POWER_DIR)/$$window.log 2>&1; \
	      echo $$? > $(POWER_DIR)/$$window.status ) & \
	  done < $(POWER_DIR)/windows.txt; wait; \
	  DESIGN=$(POWER_DESIGN) CELL_LIBS="$(TYP_LIBS)" SDC=$(SDC) SPEF=$(POWER_DIR)/typ.spef \
	    SCOPE=santorini_dpd_tb/dut SAIF_DIR=$(POWER_DIR) REPORT_DIR=$(POWER_DIR) WINDOWS="adapt idle" \
	    $(call check_layout,checks/power.tcl,$(POWER_DIR)/power.log); \
	else cat $(POWER_DIR)/windows.txt; fi; \
	echo "idle-power: $$(( $$(date +%s) - start )) s"; \
	$(PYTHON) checks/idle_power.py judge $(POWER_DIR)
endef

idle-power: $(C)/cells/sg13g2_stdcell.v $(POWER_DESIGN:.odb=.def)
	@$(power_check)

# the same check with the root clock gates held open in the simulated netlist, which must fail
idle-power-bad: POWER_DIR := $(C)/power_bad
idle-power-bad: POWER_EDIT := tests/cases/checks/idle_power_open_gates/open_gates.tcl
idle-power-bad: $(C)/cells/sg13g2_stdcell.v $(POWER_DESIGN:.odb=.def)
	@if { $(power_check); }; then echo "idle-power-bad: the check passed with the root gates open"; exit 1; \
	else echo "idle-power-bad: the check failed as it must"; fi

# revision B: the same checks on its own layout, in folders of their own; the layout is built here, so that the
# inner make finds it made
scan-shift-b: $(BB)/eco/eco.def
	@$(MAKE) --no-print-directory scan-shift SCAN_DESIGN=$(BB)/eco/eco.odb SCAN_DIR=$(C)/scan_b
idle-power-b: $(BB)/eco/eco.def
	@$(MAKE) --no-print-directory idle-power POWER_DESIGN=$(BB)/eco/eco.odb POWER_DIR=$(C)/power_b
