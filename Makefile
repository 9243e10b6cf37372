include tools/tools.mk

SHELL := /bin/bash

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
BB := build/flow_b

# content stamps: a stage runs again only when the bytes of its inputs change
# (one shell line with its own file name, so that two make runs in one tree cannot interleave a stamp)
define stamp
@mkdir -p $(dir $@); new=$@.$$$$; { sha256sum $(1); echo "$(TOP) $(RTL_FILES) $(2)"; } > $$new && \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: all synth floorplan place cts route eco timing gds views picture signoff-early ci-flow clean_flow FORCE
.PHONY: picture_b revision_b floorplan_b place_b route_b eco_b timing_b gds_b views_b
all: views views_b views_eco views_eco_b eco-synth

synth: $(B)/synth/synth.v
floorplan: $(B)/floorplan/floorplan.odb
place: $(B)/place/placed.def
cts: $(B)/cts/cts.def
route: $(B)/route/routed.def
eco: $(B)/eco/eco.def

# revision A: synthesis, floorplan and scan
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

$(B)/stitch/inputs.sha: $(B)/global/global.odb FORCE
	$(call stamp,$(B)/global/global.odb flow/scan_stitch.tcl)
$(B)/stitch/stitched.odb: $(B)/stitch/inputs.sha
	@echo "scan stitch"
	@IN=$(B)/global/global.odb OUT=$@ $(call layout,flow/scan_stitch.tcl,$(B)/stitch/scan_stitch.log)

# revision B: the north strip off the outline
# the die keeps revision A's width and south-west corner, and loses 6% of A's height at the north edge, rounded down
# to the 5 nm grid; the netlist is A's after scan stitching and the spare cells, so that the chains keep A's order
# and the spare cells their names
STRIP_SHARE := 0.06
revision_b: views_b
floorplan_b: $(BB)/floorplan/floorplan.odb
place_b: $(BB)/place/placed.def
route_b: $(BB)/route/routed.def
eco_b: $(BB)/eco/eco.def
$(BB)/floorplan/outline.txt: $(B)/floorplan/floorplan.odb
	@mkdir -p $(dir $@)
	@$(PYTHON) -c 'import json, math, sys; die = json.load(open(sys.argv[1]))["die"]; \
	  height = math.floor((die[3] - die[1]) * (1 - $(STRIP_SHARE)) / 0.005 + 1e-6) * 0.005; \
	  print("%.3f %.3f" % (die[2] - die[0], height)); print(" ".join("%.3f" % value for value in die))' \
	  $(B)/floorplan/objects.json > $@
$(BB)/floorplan/inputs.sha: $(B)/spares/spares.odb $(BB)/floorplan/outline.txt FORCE
	$(call stamp,$(B)/spares/spares.v $(BB)/floorplan/outline.txt flow/read_design.tcl flow/floorplan.tcl flow/floorplan.py $(SDC),$(LEFS) $(SLOW_LIBS))
$(BB)/floorplan/floorplan.odb: $(BB)/floorplan/inputs.sha
	@echo "floorplan, revision B"
	@NETLIST=$(B)/spares/spares.v DIE_AREA="$$(sed -n 1p $(BB)/floorplan/outline.txt)" \
	  PLAN_DIE="$$(sed -n 2p $(BB)/floorplan/outline.txt)" OUT=$@ \
	  $(call layout,flow/floorplan.tcl,$(BB)/floorplan/floorplan.log)

# layout stages of both revisions
# $(1) is the revision's build folder, $(2) the database that the grid is laid on, $(3) the one that the spare
# cells are put into after global placement, and that detailed placement then starts from, $(4) the settings of
# the repairs, which detailed placement stores in the database for the later stages
define revision_stages
$(1)/grid/inputs.sha: $(2) FORCE
	$$(call stamp,$(2) flow/grid.tcl)
$(1)/grid/grid.odb: $(1)/grid/inputs.sha
	@echo "power grid, $(1)"
	@IN=$(2) OUT=$$@ $$(call layout,flow/grid.tcl,$(1)/grid/grid.log)

$(1)/global/inputs.sha: $(1)/grid/grid.odb FORCE
	$$(call stamp,$(1)/grid/grid.odb flow/global_place.tcl $$(SDC))
$(1)/global/global.odb: $(1)/global/inputs.sha
	@echo "global placement, $(1)"
	@IN=$(1)/grid/grid.odb OUT=$$@ $$(call layout,flow/global_place.tcl,$(1)/global/global_place.log)

$(1)/spares/inputs.sha: $(3) FORCE
	$$(call stamp,$(3) flow/spares.tcl $$(SDC))
$(1)/spares/spares.odb: $(1)/spares/inputs.sha
	@echo "spare cells, $(1)"
	@IN=$(3) OUT=$$@ $$(call layout,flow/spares.tcl,$(1)/spares/spares.log)

$(1)/place/inputs.sha: $(1)/spares/spares.odb FORCE
	$$(call stamp,$(1)/spares/spares.odb flow/detail_place.tcl $(4) $$(SDC))
$(1)/place/placed.def: $(1)/place/inputs.sha
	@echo "detailed placement, $(1)"
	@PLACE_SETTINGS=$(lastword $(4)) IN=$(1)/spares/spares.odb OUT=$(1)/place/placed.odb \
	  $$(call layout,flow/detail_place.tcl,$(1)/place/detail_place.log)

$(1)/cts/inputs.sha: $(1)/place/placed.def FORCE
	$$(call stamp,$(1)/place/placed.odb flow/read_corners.tcl flow/read_modes.tcl flow/clock_tree.tcl flow/sram_pins.tcl $$(SDC) $$(SHIFT_SDC),$$(FAST_LIBS))
$(1)/cts/cts.def: $(1)/cts/inputs.sha
	@echo "clock tree, $(1)"
	@IN=$(1)/place/placed.odb OUT=$(1)/cts/cts.odb $$(call layout,flow/clock_tree.tcl,$(1)/cts/clock_tree.log)

$(1)/route/inputs.sha: $(1)/cts/cts.def FORCE
	$$(call stamp,$(1)/cts/cts.odb flow/read_corners.tcl flow/read_modes.tcl flow/route.tcl $$(ROUTED_REPAIR) $$(SDC) $$(SHIFT_SDC),$$(RCX_RULES))
$(1)/route/routed.def: $(1)/route/inputs.sha
	@echo "routing, $(1)"
	@IN=$(1)/cts/cts.odb OUT=$(1)/route/routed.odb $$(call layout,flow/route.tcl,$(1)/route/route.log)

# post-route ECO on sign-off's parasitics of the routed database
$(1)/eco/inputs.sha: $(1)/route/slow.spef $(1)/route/fast.spef FORCE
	$$(call stamp,$(1)/route/routed.odb $(1)/route/slow.spef $(1)/route/fast.spef flow/read_corners.tcl flow/read_modes.tcl flow/eco.tcl $$(SDC) $$(SHIFT_SDC))
$(1)/eco/eco.def: $(1)/eco/inputs.sha
	@echo "post-route ECO, $(1)"
	@IN=$(1)/route/routed.odb SLOW_SPEF=$(1)/route/slow.spef FAST_SPEF=$(1)/route/fast.spef OUT=$(1)/eco/eco.odb \
	  $$(call layout,flow/eco.tcl,$(1)/eco/eco.log)

$(1)/gds/inputs.sha: $(1)/eco/eco.def FORCE
	$$(call stamp,$(1)/eco/eco.def flow/gds.py,$$(LEFS) $$(SC_GDS) $$(MACRO_GDS))
$(1)/gds/$$(TOP).gds: $(1)/gds/inputs.sha
	@echo "gds, $(1)"
	@$$(KLAYOUT_PYTHON) flow/gds.py $(1)/eco/eco.def $$@ > $(1)/gds/gds.log 2>&1 || { tail -3 $(1)/gds/gds.log; exit 1; }

$(1)/place/placed.png: $(1)/place/placed.def flow/picture.tcl
	@DEF=$$< PNG=$$@ $$(call view,flow/picture.tcl,$(1)/place/picture.log)
$(1)/eco/eco.png: $(1)/eco/eco.def flow/picture.tcl
	@DEF=$$< PNG=$$@ WIDTH=800 $$(call view,flow/picture.tcl,$(1)/eco/picture.log)
endef
# revision B keeps revision A's logic, so its repairs size and buffer but swap no pins and rebuild no cones
$(eval $(call revision_stages,$(B),$(B)/scan/swapped.odb,$(B)/stitch/stitched.odb,$(PLACE_SETTINGS)))
$(eval $(call revision_stages,$(BB),$(BB)/floorplan/floorplan.odb,$(BB)/global/global.odb,$(PLACE_SETTINGS) $(PLACE_SETTINGS_B)))

# clock reports after the tree
# CORNER_LIBS_slow and the others name each corner's views
CORNER_LIBS_slow = $(SLOW_LIBS)
CORNER_LIBS_typ = $(TYP_LIBS)
CORNER_LIBS_fast = $(FAST_LIBS)
$(B)/cts/clocks_%.rpt: $(B)/cts/cts.def flow/clock_report.tcl flow/sram_pins.tcl
	@IN=$(B)/cts/cts.odb CORNER=$* CORNER_LIBS="$(CORNER_LIBS_$*)" REPORT=$@ $(call layout,flow/clock_report.tcl,$(B)/cts/clocks_$*.log)
cts: $(B)/cts/clocks_slow.rpt $(B)/cts/clocks_typ.rpt $(B)/cts/clocks_fast.rpt

# extraction and timing
# each corner is extracted and timed in a session of its own, and the shift mode reads the same parasitics; the
# routed database is timed for the ECO, and the ECO's result for sign-off
export RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
MODE_SDC_func := constraints/func.sdc
MODE_SDC_shift := constraints/shift.sdc
TIMING_CORNERS := slow fast
# $(1) is the stage's folder, $(2) its database without the suffix, $(3) the corner
define corner_timing
.SECONDARY: $(1)/$(3).spef
$(1)/$(3).spef $(1)/timing_func_$(3).rpt &: $(2).def flow/timing.tcl
	@rm -f $(1)/$(3).spef
	@IN=$(2).odb CORNER=$(3) CORNER_LIBS="$$(CORNER_LIBS_$(3))" SPEF=$(1)/$(3).spef MODE_SDC=$$(MODE_SDC_func) \
	  REPORT=$(1)/timing_func_$(3).rpt $$(call layout,flow/timing.tcl,$(1)/timing_func_$(3).log)
$(1)/timing_shift_$(3).rpt: $(1)/$(3).spef flow/timing.tcl
	@IN=$(2).odb CORNER=$(3) CORNER_LIBS="$$(CORNER_LIBS_$(3))" SPEF=$$< MODE_SDC=$$(MODE_SDC_shift) \
	  REPORT=$$@ $$(call layout,flow/timing.tcl,$(1)/timing_shift_$(3).log)
$(1)/clocks_$(3).rpt: $(1)/$(3).spef flow/clock_report.tcl flow/sram_pins.tcl
	@IN=$(2).odb CORNER=$(3) CORNER_LIBS="$$(CORNER_LIBS_$(3))" SPEF=$$< REPORT=$$@ \
	  $$(call layout,flow/clock_report.tcl,$(1)/clocks_$(3).log)
$(1)/latency_%_$(3).rpt: $(1)/$(3).spef flow/clock_latency.tcl
	@IN=$(2).odb CORNER=$(3) CORNER_LIBS="$$(CORNER_LIBS_$(3))" SPEF=$$< MODE_SDC=$$(MODE_SDC_$$*) REPORT=$$@ \
	  $$(call layout,flow/clock_latency.tcl,$(1)/latency_$$*_$(3).log)
endef
$(foreach folder,$(B) $(BB),$(foreach corner,slow typ fast,\
  $(eval $(call corner_timing,$(folder)/route,$(folder)/route/routed,$(corner)))\
  $(eval $(call corner_timing,$(folder)/eco,$(folder)/eco/eco,$(corner)))))
timing_reports = $(foreach mode,func shift,$(foreach corner,$(TIMING_CORNERS),$(1)/eco/timing_$(mode)_$(corner).rpt)) \
  $(foreach corner,slow typ fast,$(1)/eco/clocks_$(corner).rpt $(1)/eco/latency_func_$(corner).rpt $(1)/eco/latency_shift_$(corner).rpt)
TIMING_REPORTS := $(call timing_reports,$(B))
timing: $(TIMING_REPORTS)
timing_b: $(call timing_reports,$(BB))

# GDS
gds: $(B)/gds/$(TOP).gds
gds_b: $(BB)/gds/$(TOP).gds

# hand-off views
# every timing view and stand-alone constraint file is written in a session that holds its corner alone, because
# with several corners loaded the fast view gets the slow clock-to-output. The Liberty views are written from
# constraints without driving cells, which would count the clock port's driver into every arc.
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
LEF_CHECK := --power VDD --ground VSS --supply-layer TopMetal1 --signal-layers Metal1,Metal2,Metal3,Metal4,Metal5 \
  --obstructions Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1

# $(1) is the revision's build folder, $(2) its final database without the suffix, whose folder holds the SPEF of
# each corner, $(3) the mode and $(4) the corner
define handoff_sdc
$(1)/views/$$(TOP)_$(3)_$(4).sdc: $(dir $(2))$(4).spef $$(MODE_SDC_$(3)) flow/views.tcl flow/handoff_sdc.tcl
	@mkdir -p $(1)/views
	@rm -f $(1)/views/slack_$(3)_$(4).project
	@IN=$(2).odb CORNER=$(4) CORNER_LIBS="$$(CORNER_LIBS_$(4))" SPEF=$$< MODE_SDC=$$(MODE_SDC_$(3)) VIEW=sdc OUT=$$@ \
	  FIGURES=$(1)/views/slack_$(3)_$(4).project $$(call layout,flow/views.tcl,$(1)/views/sdc_$(3)_$(4).log) \
	  || { rm -f $$@; exit 1; }
$(1)/views/slack_$(3)_$(4).rpt: $(1)/views/$$(TOP)_$(3)_$(4).sdc flow/check_views.py
	@rm -f $(1)/views/slack_$(3)_$(4).handoff
	@IN=$(2).odb CORNER=$(4) CORNER_LIBS="$$(CORNER_LIBS_$(4))" SPEF=$(dir $(2))$(4).spef MODE_SDC=$$< VIEW=readback \
	  FIGURES=$(1)/views/slack_$(3)_$(4).handoff $$(call layout,flow/views.tcl,$(1)/views/readback_$(3)_$(4).log); \
	  $$(PYTHON) flow/check_views.py slack $(1)/views/slack_$(3)_$(4).project $(1)/views/slack_$(3)_$(4).handoff \
	  --label "$(3) $(4)" > $$@.new && mv $$@.new $$@ || { cat $$@.new; rm -f $$@.new; exit 1; }
endef

# $(1) is the revision's build folder and $(2) its final database without the suffix
define revision_views
$(1)/views/model.sdc: $$(SDC)
	@mkdir -p $(1)/views
	@grep -v '^set_driving_cell' $$< > $$@
$(1)/views/$$(TOP)_%.lib: $(dir $(2))%.spef $(1)/views/model.sdc flow/views.tcl
	@IN=$(2).odb CORNER=$$* CORNER_LIBS="$$(CORNER_LIBS_$$*)" SPEF=$$< MODE_SDC=$(1)/views/model.sdc VIEW=lib OUT=$$@ \
	  $$(call layout,flow/views.tcl,$(1)/views/lib_$$*.log) || { rm -f $$@; exit 1; }
$(1)/views/liberty.rpt: $$(foreach corner,$$(VIEW_CORNERS),$(1)/views/$$(TOP)_$$(corner).lib) flow/check_views.py
	@$$(PYTHON) flow/check_views.py liberty $$(filter %.lib,$$^) --cell $$(TOP) > $$@.new && mv $$@.new $$@ \
	  || { cat $$@.new; rm -f $$@.new; exit 1; }
$(1)/views/$$(TOP).lef: $(2).def flow/views.tcl flow/check_views.py
	@mkdir -p $(1)/views
	@IN=$(2).odb VIEW=abstract OUT=$$@ $$(call layout,flow/views.tcl,$(1)/views/abstract.log) || { rm -f $$@; exit 1; }
	@$$(PYTHON) flow/check_views.py lef $$@ --macro $$(TOP) --netlist $(2).v $$(LEF_CHECK) > $(1)/views/lef.rpt \
	  || { cat $(1)/views/lef.rpt; rm -f $$@; exit 1; }
$(1)/views/$$(TOP)_%.spef: $(dir $(2))%.spef
	@cp $$< $$@
$(1)/views/$$(TOP).v: $(2).def
	@mkdir -p $(1)/views
	@cp $(2).v $$@
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_sdc,$(1),$(2),$(mode),$(corner)))))
endef
$(eval $(call revision_views,$(B),$(B)/eco/eco))
$(eval $(call revision_views,$(BB),$(BB)/eco/eco))
view_files = $(1)/views/$(TOP).lef $(1)/views/$(TOP).v $(1)/views/liberty.rpt \
  $(foreach corner,$(VIEW_CORNERS),$(1)/views/$(TOP)_$(corner).lib $(1)/views/$(TOP)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)/views/slack_$(mode)_$(corner).rpt))
views: $(call view_files,$(B)) gds
views_b: $(call view_files,$(BB)) gds_b

# committed views
# the abstract and the Liberty views are kept under views/, and sign-off holds them to the ones that it rebuilds
commit_views = mkdir -p $(2) && cp $(1)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(1)/views/$(TOP)_$(corner).lib) $(2)/
# the current release's views stand in views/a and views/b, and release 1.1's under views/release_1_1
.PHONY: update_views update_views_b update_views_eco update_views_eco_b
update_views: $(call view_files,$(B))
	@$(call commit_views,$(B),views/release_1_1/a)
update_views_b: $(call view_files,$(BB))
	@$(call commit_views,$(BB),views/release_1_1/b)
update_views_eco: $(call view_files,$(B)/metal)
	@$(call commit_views,$(B)/metal,views/a)
update_views_eco_b: $(call view_files,$(BB)/metal)
	@$(call commit_views,$(BB)/metal,views/b)

# pictures
picture: $(B)/place/placed.png $(B)/eco/eco.png
picture_b: $(BB)/place/placed.png $(BB)/eco/eco.png

# sign-off on the placed design
signoff-early: $(B)/place/placed.def
	signoff run signoff/$(TOP).toml --early $<

# flow check for CI
# the flow runs at full size through detailed routing and the metal-only change of release 1.3, and the results of
# the base and of the change are held to what CI allows
ci-flow:
	@start=$$(date +%s); status=1; \
	if $(MAKE) --no-print-directory eco $(TIMING_REPORTS) metal $(call metal_timing_reports,$(B)); then \
	  $(PYTHON) flow/check_floorplan.py --final $(B)/metal/metal.def; placed=$$?; \
	  $(PYTHON) flow/check_flow.py --build $(B) --top $(TOP) --pending signoff/pending; base=$$?; \
	  $(PYTHON) flow/check_flow.py --build $(B) --stage metal --top $(TOP) --pending signoff/pending; status=$$?; \
	  status=$$(( status | base | placed )); \
	fi; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s"; exit $$status

check_floorplan: $(B)/place/placed.def
	$(PYTHON) flow/check_floorplan.py $<

# revision A's final layout, held to its band (58 +/- 1%), not only under it
check_floorplan_final: $(B)/eco/eco.def
	$(PYTHON) flow/check_floorplan.py --final $<

# revision B against A: the outline, utilization and strip, then pins and macros on the kept edges
PLAN_DIE = $$(sed -n 2p $(BB)/floorplan/outline.txt)
check_floorplan_b: $(BB)/eco/eco.def $(B)/eco/eco.def
	$(PYTHON) flow/check_floorplan.py --final --utilization 0.64 --plan-die $(PLAN_DIE) $(BB)/eco/eco.def
	$(PYTHON) checks/compare_revisions.py --report $(BB)/eco/revisions.rpt $(B)/eco/eco.def $(BB)/eco/eco.def

# the same comparison on the two floorplans, where pins and macros are placed, for CI
check_revisions_floorplan: $(BB)/floorplan/floorplan.odb $(B)/floorplan/floorplan.odb
	$(PYTHON) checks/compare_revisions.py $(B)/floorplan/floorplan.def $(BB)/floorplan/floorplan.def

# feed points of the chip grid for the IR-drop analysis
# the committed lists must equal the ones written from the final layout, or the analysis feeds the wrong straps
ir-sources: $(B)/eco/eco.def
	@$(PYTHON) flow/ir_sources.py $< $(B)/eco/sources.toml > /dev/null
	@sed 1d $(B)/eco/sources.toml | cmp -s - <(sed 1d signoff/santorini_dpd.sources.toml) || \
	  { echo "ir-sources: signoff/santorini_dpd.sources.toml differs from $(B)/eco/sources.toml"; exit 1; }
	@echo "ir-sources: signoff/santorini_dpd.sources.toml matches the feed points of $(B)/eco/eco.def: PASS"
ir-sources-b: $(BB)/eco/eco.def
	@$(PYTHON) flow/ir_sources.py $< $(BB)/eco/sources.toml > /dev/null
	@sed 1d $(BB)/eco/sources.toml | cmp -s - <(sed 1d signoff/santorini_dpd_b.sources.toml) || \
	  { echo "ir-sources: signoff/santorini_dpd_b.sources.toml differs from $(BB)/eco/sources.toml"; exit 1; }
	@echo "ir-sources: signoff/santorini_dpd_b.sources.toml matches the feed points of $(BB)/eco/eco.def: PASS"

# releases 1.2 and 1.3
# a metal-only change on each revision's routed base layout, which is release 1.1 and stays as make builds it. The
# RTL and test changes are patches that make applies in order to a copy of the frozen sources. The copy is
# synthesized for the equivalence proof, and eco/metal.tcl makes the change with spare cells. Revision B takes the
# spare cells that revision A chose, so that both revisions carry one netlist.
E := build/eco
ECO_PATCH := eco/release_1_2.patch eco/release_1_3.patch
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*.py tb/*.sv tb/cells/*)) design.json
ECO_RTL = $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(E)/src/design.json)
ECO_BENCH = $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(E)/src/design.json)
LIBERTY_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LAYER_TABLE := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: eco-sources eco-synth metal metal_b timing_metal timing_metal_b views_eco views_eco_b picture_metal picture_metal_b
eco-sources: $(E)/src/design.json
eco-synth: $(E)/synth/synth.v
metal: $(B)/metal/metal.def
metal_b: $(BB)/metal/metal.def

$(E)/src.sha: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCH) eco/design.py)
$(E)/src/design.json: $(E)/src.sha
	@rm -rf $(E)/src && mkdir -p $(E)/src && cp -r rtl tb design.json $(E)/src/
	@for patch in $(ECO_PATCH); do patch -s -p1 -d $(E)/src < $$patch || exit 1; done
	@$(PYTHON) eco/design.py $@ $(E)/src/

$(E)/synth/inputs.sha: $(E)/src/design.json FORCE
	$(call stamp,$(E)/src/design.json $(E)/src/rtl/*.sv $(SYNTH_SCRIPT) $(SDC) tools/tools.mk,$(SLOW_LIBS) $(DONT_USE) $(CLOCK_GATE))
$(E)/synth/synth.v: $(E)/synth/inputs.sha
	@echo "synthesis, release 1.3"
	@RTL_FILES="$(ECO_RTL)" $(call synthesize,$(E)/synth)

# $(1) is the revision's build folder, $(2) the spare cells that another revision chose, or nothing
define metal_stage
$(1)/metal/taps.sha: $(1)/eco/eco.def FORCE
	$$(call stamp,$(1)/eco/eco.v eco/taps.py eco/netlist.py,$$(LIBERTY_SLOW))
$(1)/metal/taps.tcl: $(1)/metal/taps.sha
	@$$(PYTHON) eco/taps.py $(1)/eco/eco.v $$(LIBERTY_SLOW) --out $$@

$(1)/metal/inputs.sha: $(1)/metal/taps.tcl $(2) FORCE
	$$(call stamp,$(1)/eco/eco.odb $(1)/metal/taps.tcl eco/metal.tcl flow/read_design.tcl $(2))
$(1)/metal/metal.def: $(1)/metal/inputs.sha
	@echo "metal-only change, $(1)"
	@rm -f $(1)/metal/spares.txt
	@IN=$(1)/eco/eco.odb TAPS=$(1)/metal/taps.tcl SPARES_IN=$(2) SPARES_OUT=$(1)/metal/spares.txt \
	  OUT=$(1)/metal/metal.odb $$(call layout,eco/metal.tcl,$(1)/metal/metal.log)
$(1)/metal/spares.txt: $(1)/metal/metal.def
	@test -f $$@

$(1)/metal_gds/inputs.sha: $(1)/metal/metal.def FORCE
	$$(call stamp,$(1)/metal/metal.def flow/gds.py,$$(LEFS) $$(SC_GDS) $$(MACRO_GDS))
$(1)/metal_gds/$$(TOP).gds: $(1)/metal_gds/inputs.sha
	@echo "gds, $(1), release 1.3"
	@$$(KLAYOUT_PYTHON) flow/gds.py $(1)/metal/metal.def $$@ > $(1)/metal_gds/gds.log 2>&1 || { tail -3 $(1)/metal_gds/gds.log; exit 1; }

# slack at the endpoints that the change reaches, on the base layout and on the changed one
$(1)/metal/paths_base_%.rpt: $(1)/eco/%.spef $(1)/metal/taps.tcl $(1)/metal/spares.txt eco/paths.tcl
	@IN=$(1)/eco/eco.odb TAPS=$(1)/metal/taps.tcl SPARES=$(1)/metal/spares.txt CORNER_LIBS="$$(CORNER_LIBS_$$*)" \
	  SPEF=$$< MODE_SDC=$$(MODE_SDC_func) REPORT=$$@ $$(call layout,eco/paths.tcl,$(1)/metal/paths_base_$$*.log)
$(1)/metal/paths_metal_%.rpt: $(1)/metal/%.spef $(1)/metal/taps.tcl $(1)/metal/spares.txt eco/paths.tcl
	@IN=$(1)/metal/metal.odb TAPS=$(1)/metal/taps.tcl SPARES=$(1)/metal/spares.txt CORNER_LIBS="$$(CORNER_LIBS_$$*)" \
	  SPEF=$$< MODE_SDC=$$(MODE_SDC_func) REPORT=$$@ $$(call layout,eco/paths.tcl,$(1)/metal/paths_metal_$$*.log)

# masks that the change touches: every layer below Metal1 must equal release 1.1's
$(1)/metal_gds/masks.rpt: $(1)/gds/$$(TOP).gds $(1)/metal_gds/$$(TOP).gds checks/mask_layers.py
	@$$(KLAYOUT_PYTHON) checks/mask_layers.py $(1)/gds/$$(TOP).gds $(1)/metal_gds/$$(TOP).gds --layers $$(LAYER_TABLE) \
	  --report $$@.new > /dev/null && mv $$@.new $$@ || { cat $$@.new; rm -f $$@.new; exit 1; }

$(1)/metal/metal.png: $(1)/metal/metal.def $(1)/metal/spares.txt eco/picture.tcl
	@DEF=$$< SPARES=$(1)/metal/spares.txt PNG=$$@ WIDTH=800 $$(call view,eco/picture.tcl,$(1)/metal/picture.log)
endef
$(eval $(call metal_stage,$(B),))
$(eval $(call metal_stage,$(BB),$(B)/metal/spares.txt))
$(foreach folder,$(B) $(BB),$(foreach corner,slow typ fast,\
  $(eval $(call corner_timing,$(folder)/metal,$(folder)/metal/metal,$(corner)))))
$(eval $(call revision_views,$(B)/metal,$(B)/metal/metal))
$(eval $(call revision_views,$(BB)/metal,$(BB)/metal/metal))

metal_timing_reports = $(foreach mode,func shift,$(foreach corner,$(TIMING_CORNERS),$(1)/metal/timing_$(mode)_$(corner).rpt)) \
  $(foreach corner,slow typ fast,$(1)/metal/clocks_$(corner).rpt) \
  $(foreach stage,base metal,$(foreach corner,$(TIMING_CORNERS),$(1)/metal/paths_$(stage)_$(corner).rpt))
timing_metal: $(call metal_timing_reports,$(B))
timing_metal_b: $(call metal_timing_reports,$(BB))
views_eco: $(call view_files,$(B)/metal) $(B)/metal_gds/$(TOP).gds
views_eco_b: $(call view_files,$(BB)/metal) $(BB)/metal_gds/$(TOP).gds
picture_metal: $(B)/metal/metal.png
picture_metal_b: $(BB)/metal/metal.png

# project checks of release 1.3, on the changed layouts and the patched sources
.PHONY: mask-layers mask-layers-b joins-eco scan-shift-eco scan-shift-eco-b idle-power-eco idle-power-eco-b reset-x-eco
.PHONY: check_floorplan_eco check_floorplan_eco_b ir-sources-eco ir-sources-eco-b signoff-checks-eco signoff-checks-eco-b
mask-layers: $(B)/metal_gds/masks.rpt
	@tail -1 $<
mask-layers-b: $(BB)/metal_gds/masks.rpt
	@tail -1 $<

# both revisions join the same pins of the same spare cells to the same nets
joins-eco: $(B)/metal/metal.def $(BB)/metal/metal.def
	@cmp -s $(B)/metal/joins.txt $(BB)/metal/joins.txt || \
	  { diff $(B)/metal/joins.txt $(BB)/metal/joins.txt | head; echo "joins-eco: the revisions' changes differ: FAIL"; exit 1; }
	@echo "joins-eco: both revisions join the same $$(wc -l < $(B)/metal/joins.txt) pins of the same cells: PASS"

scan-shift-eco: $(B)/metal/metal.def
	@$(MAKE) --no-print-directory scan-shift SCAN_DESIGN=$(B)/metal/metal.odb SCAN_DIR=$(C)/scan_eco
scan-shift-eco-b: $(BB)/metal/metal.def
	@$(MAKE) --no-print-directory scan-shift SCAN_DESIGN=$(BB)/metal/metal.odb SCAN_DIR=$(C)/scan_eco_b
idle-power-eco: $(B)/metal/metal.def $(E)/src/design.json
	@$(MAKE) --no-print-directory idle-power POWER_DESIGN=$(B)/metal/metal.odb POWER_DIR=$(C)/power_eco \
	  CHECK_RTL_FILES="$(ECO_RTL)" BENCH_FILES="$(ECO_BENCH)"
idle-power-eco-b: $(BB)/metal/metal.def $(E)/src/design.json
	@$(MAKE) --no-print-directory idle-power POWER_DESIGN=$(BB)/metal/metal.odb POWER_DIR=$(C)/power_eco_b \
	  CHECK_RTL_FILES="$(ECO_RTL)" BENCH_FILES="$(ECO_BENCH)"
reset-x-eco: $(E)/src/design.json
	@$(MAKE) --no-print-directory reset-x RESET_X_DIR=$(C)/reset_x_eco CHECK_RTL_FILES="$(ECO_RTL)"
check_floorplan_eco: $(B)/metal/metal.def
	$(PYTHON) flow/check_floorplan.py --final $<
check_floorplan_eco_b: $(BB)/metal/metal.def $(B)/metal/metal.def
	$(PYTHON) flow/check_floorplan.py --final --utilization 0.64 --plan-die $(PLAN_DIE) $(BB)/metal/metal.def
	$(PYTHON) checks/compare_revisions.py --report $(BB)/metal/revisions.rpt $(B)/metal/metal.def $(BB)/metal/metal.def
ir-sources-eco: $(B)/metal/metal.def
	@$(PYTHON) flow/ir_sources.py $< $(B)/metal/sources.toml > /dev/null
	@sed 1d $(B)/metal/sources.toml | cmp -s - <(sed 1d signoff/santorini_dpd.sources.toml) || \
	  { echo "ir-sources: signoff/santorini_dpd.sources.toml differs from $(B)/metal/sources.toml"; exit 1; }
	@echo "ir-sources: signoff/santorini_dpd.sources.toml matches the feed points of $<: PASS"
ir-sources-eco-b: $(BB)/metal/metal.def
	@$(PYTHON) flow/ir_sources.py $< $(BB)/metal/sources.toml > /dev/null
	@sed 1d $(BB)/metal/sources.toml | cmp -s - <(sed 1d signoff/santorini_dpd_b.sources.toml) || \
	  { echo "ir-sources: signoff/santorini_dpd_b.sources.toml differs from $(BB)/metal/sources.toml"; exit 1; }
	@echo "ir-sources: signoff/santorini_dpd_b.sources.toml matches the feed points of $<: PASS"
# equivalence of revision A's changed netlist with release 1.3's RTL
# the checker reads a copy in which each spare flip-flop of the change bears the synthesized name of the RTL
# register that it implements (eco/registers.txt), and takes its hints from the synthesis of the patched RTL
.PHONY: equivalence-eco
equivalence-eco: $(B)/metal/metal.def $(E)/synth/synth.v eco/registers.txt eco/rename_registers.py
	@$(PYTHON) eco/rename_registers.py $(B)/metal/metal.v $(B)/metal/metal_named.v --spares $(B)/metal/spares.txt \
	  --map eco/registers.txt
	@$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(B)/metal/metal_named.v EQ_RUN=metal \
	  EQ_STAGES=$(E)/synth/stages RTL_FILES="$(ECO_RTL)"

signoff-checks-eco: check_floorplan_eco ir-sources-eco scan-shift-eco reset-x-eco idle-power-eco mask-layers joins-eco
signoff-checks-eco-b: check_floorplan_eco_b ir-sources-eco-b scan-shift-eco-b idle-power-eco-b mask-layers-b

clean_flow:
	rm -rf $(B) $(BB)

FORCE:

# project checks and equivalence
include tools/checks.mk
include tools/equivalence.mk

.PHONY: check_floorplan check_floorplan_final check_floorplan_b check_revisions_floorplan ir-sources ir-sources-b
.PHONY: test bench signoff signoff-base signoff-a signoff-b signoff-checks signoff-checks-b

test:
	python3 -m pytest -q tests/model tests/checks

bench:
	signoff run signoff/santorini_dpd.toml --only lock,design,bench --out build/signoff/bench

# SIGNOFF_ARGS can add --record or --release; SIGNOFF_CORES sets the command's cores
SIGNOFF_ARGS ?=
SIGNOFF_CORES ?= 10
signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
signoff-checks: check_floorplan check_floorplan_final ir-sources scan-shift reset-x idle-power
signoff-checks-b: check_floorplan_b ir-sources-b scan-shift-b idle-power-b

# both revisions: once both layouts are built, the project's checks of both revisions run in the background,
# one at a time on 2 to 4 threads, while the sign-off command judges revision A and then revision B on
# SIGNOFF_CORES cores; this holds with or without -j. Two idle-power checks side by side, each with two
# simulations of about 3.3 GB, beside the sign-off run of revision A (18 GB and its DRC) used up the 47 GB of
# the machine, and the kernel stopped that run. The target fails if either revision or any check fails;
# SIGNOFF OPEN exits 0 and is no sign-off, so the command's last lines are printed for each revision.
# make signoff judges the current release, 1.3, and make signoff-base release 1.1 on the base layouts.
# $(1) names the checks of revision A, $(2) those of revision B, $(3) the two configurations
SIGNOFF_LOG := build/signoff-target
define signoff_both
@mkdir -p $(SIGNOFF_LOG); start=$$(date +%s); \
( $(MAKE) --no-print-directory -j1 $(1) $(2) > $(SIGNOFF_LOG)/checks.log 2>&1; \
  echo $$? > $(SIGNOFF_LOG)/checks.status ) & \
status=0; \
for name in $(3); do \
  $(call signoff_run,$$name) > $(SIGNOFF_LOG)/$$name.log 2>&1 || status=1; \
  echo "signoff $$name: $$(tail -1 $(SIGNOFF_LOG)/$$name.log) ($$(( $$(date +%s) - start )) s)"; \
  grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG)/$$name.log || status=1; \
done; \
wait; checks=$$(cat $(SIGNOFF_LOG)/checks.status 2>/dev/null || echo 1); \
grep -E '^(scan-shift|reset-x|idle-power|utilization|ir-sources|check_floorplan|mask-layers|joins-eco|make)' \
  $(SIGNOFF_LOG)/checks.log; \
echo "project checks: exit $$checks ($(SIGNOFF_LOG)/checks.log)"; \
echo "make signoff: $$(( $$(date +%s) - start )) s after the layouts"; \
[ $$checks -eq 0 ] && [ $$status -eq 0 ]
endef
signoff: views_eco views_eco_b $(E)/synth/synth.v
	$(call signoff_both,signoff-checks-eco,signoff-checks-eco-b,santorini_dpd_eco santorini_dpd_b_eco)
signoff-base: views views_b
	$(call signoff_both,signoff-checks,signoff-checks-b,santorini_dpd santorini_dpd_b)
signoff-a: views signoff-checks
	$(call signoff_run,santorini_dpd)
signoff-b: views_b signoff-checks-b
	$(call signoff_run,santorini_dpd_b)
