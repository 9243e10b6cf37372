include tools/tools.mk

DESIGN_JSON ?= design.json
TOP := santorini_dpd
RTL_FILES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export TOP RTL_FILES THREADS
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

# layout views
# sign-off reads the platform's technology and cell LEFs, whose via rules differ from the kit's, so the layout is
# made with the same files, and with the kit's LEF only for a macro that the platform lacks
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(foreach sram,$(SRAMS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(sram).lef) $(KIT)/sg13g2_sram/lef/$(sram).lef))
export LEFS := $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
export SC_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export MACRO_GDS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)

# timing views
corner_libs = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_$(2).lib)
export SLOW_LIBS := $(call corner_libs,slow_1p08V_125C,slow_1p08V_125C)
export FAST_LIBS := $(call corner_libs,fast_1p32V_m40C,fast_1p32V_m55C)
export TYP_LIBS := $(call corner_libs,typ_1p20V_25C,typ_1p20V_25C)
export PYTHON := python3
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
export SDC := constraints/func.sdc
export SHIFT_SDC := constraints/shift.sdc
export SRAM_MASTERS := $(SRAMS)

# synthesis settings
export CLOCK_GATE := sg13g2_slgcp_1
export DONT_USE := sg13g2_lgcp_1 sg13g2_dlygate4sd* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* \
  sg13g2_dlh* sg13g2_dll*

B := build/flow

# content stamps: a stage runs again only when the bytes of its inputs change
define stamp
@mkdir -p $(dir $@)
@sha256sum $(1) > $@.new
@echo "$(TOP) $(RTL_FILES) $(2)" >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan place cts route timing gds views picture signoff-early ci-flow clean_flow FORCE
all: views

synth: $(B)/synth/synth.v
floorplan: $(B)/floorplan/floorplan.odb
place: $(B)/place/placed.def
cts: $(B)/cts/cts.def
route: $(B)/route/routed.def

$(B)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC) tools/tools.mk,$(SLOW_LIBS) $(DONT_USE) $(CLOCK_GATE))
$(B)/synth/synth.v: $(B)/synth/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL: $(DESIGN_JSON) lists no files"; exit 1; }
	@echo "synthesis"
	@$(call synthesize,$(B)/synth)

$(B)/floorplan/inputs.sha: $(B)/synth/synth.v FORCE
	$(call stamp,$(B)/synth/synth.v flow/read_design.tcl flow/floorplan.tcl flow/floorplan.py $(SDC),$(LEFS) $(SLOW_LIBS))
$(B)/floorplan/floorplan.odb: $(B)/floorplan/inputs.sha
	@echo "floorplan"
	@NETLIST=$(B)/synth/synth.v OUT=$@ $(call layout,flow/floorplan.tcl,$(B)/floorplan/floorplan.log)

$(B)/scan/inputs.sha: $(B)/floorplan/floorplan.odb FORCE
	$(call stamp,$(B)/floorplan/floorplan.odb flow/scan_swap.tcl)
$(B)/scan/swapped.odb: $(B)/scan/inputs.sha
	@echo "scan flop swap"
	@IN=$(B)/floorplan/floorplan.odb OUT=$@ $(call layout,flow/scan_swap.tcl,$(B)/scan/scan_swap.log)

$(B)/grid/inputs.sha: $(B)/scan/swapped.odb FORCE
	$(call stamp,$(B)/scan/swapped.odb flow/grid.tcl)
$(B)/grid/grid.odb: $(B)/grid/inputs.sha
	@echo "power grid"
	@IN=$(B)/scan/swapped.odb OUT=$@ $(call layout,flow/grid.tcl,$(B)/grid/grid.log)

$(B)/global/inputs.sha: $(B)/grid/grid.odb FORCE
	$(call stamp,$(B)/grid/grid.odb flow/global_place.tcl $(SDC))
$(B)/global/global.odb: $(B)/global/inputs.sha
	@echo "global placement"
	@IN=$(B)/grid/grid.odb OUT=$@ $(call layout,flow/global_place.tcl,$(B)/global/global_place.log)

$(B)/stitch/inputs.sha: $(B)/global/global.odb FORCE
	$(call stamp,$(B)/global/global.odb flow/scan_stitch.tcl)
$(B)/stitch/stitched.odb: $(B)/stitch/inputs.sha
	@echo "scan stitch"
	@IN=$(B)/global/global.odb OUT=$@ $(call layout,flow/scan_stitch.tcl,$(B)/stitch/scan_stitch.log)

$(B)/place/inputs.sha: $(B)/stitch/stitched.odb FORCE
	$(call stamp,$(B)/stitch/stitched.odb flow/detail_place.tcl $(PLACE_SETTINGS) $(SDC))
$(B)/place/placed.def: $(B)/place/inputs.sha
	@echo "detailed placement"
	@IN=$(B)/stitch/stitched.odb OUT=$(B)/place/placed.odb $(call layout,flow/detail_place.tcl,$(B)/place/detail_place.log)

$(B)/cts/inputs.sha: $(B)/place/placed.def FORCE
	$(call stamp,$(B)/place/placed.odb flow/read_corners.tcl flow/read_modes.tcl flow/clock_tree.tcl flow/sram_pins.tcl $(SDC) $(SHIFT_SDC),$(FAST_LIBS))
$(B)/cts/cts.def: $(B)/cts/inputs.sha
	@echo "clock tree"
	@IN=$(B)/place/placed.odb OUT=$(B)/cts/cts.odb $(call layout,flow/clock_tree.tcl,$(B)/cts/clock_tree.log)

# clock reports
# CORNER_LIBS_slow and the others name each corner's views
CORNER_LIBS_slow = $(SLOW_LIBS)
CORNER_LIBS_typ = $(TYP_LIBS)
CORNER_LIBS_fast = $(FAST_LIBS)
$(B)/cts/clocks_%.rpt: $(B)/cts/cts.def flow/clock_report.tcl flow/sram_pins.tcl
	@IN=$(B)/cts/cts.odb CORNER=$* CORNER_LIBS="$(CORNER_LIBS_$*)" REPORT=$@ $(call layout,flow/clock_report.tcl,$(B)/cts/clocks_$*.log)
cts: $(B)/cts/clocks_slow.rpt $(B)/cts/clocks_typ.rpt $(B)/cts/clocks_fast.rpt

$(B)/route/inputs.sha: $(B)/cts/cts.def FORCE
	$(call stamp,$(B)/cts/cts.odb flow/read_corners.tcl flow/read_modes.tcl flow/route.tcl $(ROUTED_REPAIR) $(SDC) $(SHIFT_SDC),$(RCX_RULES))
$(B)/route/routed.def: $(B)/route/inputs.sha
	@echo "routing"
	@IN=$(B)/cts/cts.odb OUT=$(B)/route/routed.odb $(call layout,flow/route.tcl,$(B)/route/route.log)

# routed timing
# each corner is extracted and timed in a session of its own, and the shift mode reads the same parasitics
export RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
MODE_SDC_func := constraints/func.sdc
MODE_SDC_shift := constraints/shift.sdc
TIMING_CORNERS := slow fast
.SECONDARY: $(B)/route/slow.spef $(B)/route/typ.spef $(B)/route/fast.spef
$(B)/route/%.spef $(B)/route/timing_func_%.rpt: $(B)/route/routed.def flow/timing.tcl
	@rm -f $(B)/route/$*.spef
	@IN=$(B)/route/routed.odb CORNER=$* CORNER_LIBS="$(CORNER_LIBS_$*)" SPEF=$(B)/route/$*.spef MODE_SDC=$(MODE_SDC_func) \
	  REPORT=$(B)/route/timing_func_$*.rpt $(call layout,flow/timing.tcl,$(B)/route/timing_func_$*.log)
$(B)/route/timing_shift_%.rpt: $(B)/route/%.spef flow/timing.tcl
	@IN=$(B)/route/routed.odb CORNER=$* CORNER_LIBS="$(CORNER_LIBS_$*)" SPEF=$< MODE_SDC=$(MODE_SDC_shift) \
	  REPORT=$@ $(call layout,flow/timing.tcl,$(B)/route/timing_shift_$*.log)
TIMING_REPORTS := $(foreach mode,func shift,$(foreach corner,$(TIMING_CORNERS),$(B)/route/timing_$(mode)_$(corner).rpt))
$(B)/route/clocks_%.rpt: $(B)/route/%.spef flow/clock_report.tcl flow/sram_pins.tcl
	@IN=$(B)/route/routed.odb CORNER=$* CORNER_LIBS="$(CORNER_LIBS_$*)" SPEF=$< REPORT=$@ \
	  $(call layout,flow/clock_report.tcl,$(B)/route/clocks_$*.log)
timing: $(TIMING_REPORTS) $(foreach corner,slow typ fast,$(B)/route/clocks_$(corner).rpt)

# GDS
gds: $(B)/gds/$(TOP).gds
$(B)/gds/inputs.sha: $(B)/route/routed.def FORCE
	$(call stamp,$(B)/route/routed.def flow/gds.py,$(LEFS) $(SC_GDS) $(MACRO_GDS))
$(B)/gds/$(TOP).gds: $(B)/gds/inputs.sha
	@echo "gds"
	@$(KLAYOUT_PYTHON) flow/gds.py $(B)/route/routed.def $@ > $(B)/gds/gds.log 2>&1 || { tail -3 $(B)/gds/gds.log; exit 1; }

# hand-off views
# the Liberty views are written from constraints without driving cells, which would count the clock port's driver
# into every arc
VIEW_CORNERS := slow typ fast
V := $(B)/views
views: $(V)/$(TOP).lef $(V)/$(TOP).v $(foreach corner,$(VIEW_CORNERS),$(V)/$(TOP)_$(corner).lib $(V)/$(TOP)_$(corner).spef) gds
$(V)/model.sdc: $(SDC)
	@mkdir -p $(V)
	@grep -v '^set_driving_cell' $< > $@
$(V)/$(TOP)_%.lib: $(B)/route/%.spef $(V)/model.sdc flow/views.tcl
	@IN=$(B)/route/routed.odb CORNER=$* CORNER_LIBS="$(CORNER_LIBS_$*)" SPEF=$< MODE_SDC=$(V)/model.sdc VIEW=lib OUT=$@ \
	  $(call layout,flow/views.tcl,$(V)/lib_$*.log)
$(V)/$(TOP).lef: $(B)/route/slow.spef flow/views.tcl
	@mkdir -p $(V)
	@IN=$(B)/route/routed.odb CORNER=slow CORNER_LIBS="$(SLOW_LIBS)" SPEF=$< MODE_SDC=$(SDC) VIEW=abstract OUT=$@ \
	  $(call layout,flow/views.tcl,$(V)/abstract.log)
$(V)/$(TOP)_%.spef: $(B)/route/%.spef
	@cp $< $@
$(V)/$(TOP).v: $(B)/route/routed.def
	@mkdir -p $(V)
	@cp $(B)/route/routed.v $@

# pictures
picture: $(B)/place/placed.png $(B)/route/routed.png
$(B)/place/placed.png: $(B)/place/placed.def flow/picture.tcl
	@DEF=$< PNG=$@ $(call view,flow/picture.tcl,$(B)/place/picture.log)
$(B)/route/routed.png: $(B)/route/routed.def flow/picture.tcl
	@DEF=$< PNG=$@ WIDTH=800 $(call view,flow/picture.tcl,$(B)/route/picture.log)

# sign-off on the placed design
signoff-early: $(B)/place/placed.def
	signoff run signoff/$(TOP).toml --early $<

# flow check for CI
# the flow runs at full size through detailed routing, and its results are held to what CI allows
ci-flow:
	@start=$$(date +%s); status=1; \
	if $(MAKE) --no-print-directory route $(TIMING_REPORTS); then \
	  $(PYTHON) flow/check_floorplan.py --final $(B)/route/routed.def; placed=$$?; \
	  $(PYTHON) flow/check_flow.py --build $(B) --top $(TOP) --pending signoff/pending; status=$$(( $$? | placed )); \
	fi; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s"; exit $$status

check_floorplan: $(B)/place/placed.def
	$(PYTHON) flow/check_floorplan.py $<

clean_flow:
	rm -rf $(B)/synth $(B)/floorplan $(B)/scan $(B)/grid $(B)/global $(B)/stitch $(B)/place $(B)/cts $(B)/route $(B)/gds $(B)/views

FORCE:

# project checks and equivalence
include tools/checks.mk
include tools/equivalence.mk

.PHONY: test bench signoff signoff-checks

test:
	python3 -m pytest -q tests/model tests/checks

bench:
	signoff run signoff/santorini_dpd.toml --only lock,design,bench --out build/signoff/bench

signoff-checks: check_floorplan scan-shift reset-x idle-power

signoff: views signoff-checks
	signoff run signoff/santorini_dpd.toml
