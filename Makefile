include tools/tools.mk

DESIGN_JSON ?= design.json
TOP := santorini_dpd
RTL_FILES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export TOP RTL_FILES THREADS
export TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
export LEFS := $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
export SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export PYTHON := python3
export SDC := constraints/func.sdc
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

.PHONY: all synth floorplan place picture clean_flow FORCE
all: place

synth: $(B)/synth/synth.v
floorplan: $(B)/floorplan/floorplan.odb
place: $(B)/place/placed.def

$(B)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC) tools/tools.mk,$(SLOW_LIBS) $(DONT_USE) $(CLOCK_GATE))
$(B)/synth/synth.v: $(B)/synth/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL: $(DESIGN_JSON) lists no files"; exit 1; }
	@echo "synthesis"
	@$(call synthesize,$(B)/synth)

$(B)/floorplan/inputs.sha: $(B)/synth/synth.v FORCE
	$(call stamp,$(B)/synth/synth.v flow/read_design.tcl flow/floorplan.tcl flow/floorplan.py $(SDC))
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
	$(call stamp,$(B)/stitch/stitched.odb flow/detail_place.tcl $(SDC))
$(B)/place/placed.def: $(B)/place/inputs.sha
	@echo "detailed placement"
	@IN=$(B)/stitch/stitched.odb OUT=$(B)/place/placed.odb $(call layout,flow/detail_place.tcl,$(B)/place/detail_place.log)

picture: $(B)/place/placed.png
$(B)/place/placed.png: $(B)/place/placed.def flow/picture.tcl
	@DEF=$< PNG=$@ $(call view,flow/picture.tcl,$(B)/place/picture.log)

check_floorplan: $(B)/place/placed.def
	$(PYTHON) flow/check_floorplan.py $<

clean_flow:
	rm -rf $(B)/synth $(B)/floorplan $(B)/scan $(B)/grid $(B)/global $(B)/stitch $(B)/place

FORCE:
