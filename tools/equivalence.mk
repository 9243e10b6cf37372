# equivalence of the last netlist with the RTL
EQ_NETLIST ?= build/flow/eco/eco.v
EQ_STAGES ?= build/flow/synth/stages
EQ_BUDGET ?= 2400
EQ_THREADS := 8
PYTHON ?= python3

# the job holds scan_en and test_mode at 0, starts from both resets, and lets an inferred clock gate stand for
# the enable of its flip-flops, as the hints of the synthesis run ask
# an x of the RTL may take any value, because some tables are read past their last entry (SV-276)
EQ_JOB := tools/eqcheck_job.yaml.in

# the checker refuses paths through symbolic links and inputs in its own folder, so it runs in the resolved
# build folder and every input lies in a folder one level below
EQ_ROOT = $(shell realpath -m build/equivalence)

# scan_out is tied low in the RTL and carries the stitched chains in the layout, so it is removed from both sides
EQ_REMOVED_PORTS := scan_out

EQ_LIBS = $(SLOW_LIBS)
EQ_LIB_LIST = $(subst ' ','$(EQ_COMMA) ',$(foreach lib,$(EQ_LIBS),'$(realpath $(lib))'))
EQ_COMMA := ,

.PHONY: equivalence equivalence-b equivalence-bad equivalence-reference

# reference
# the reference names the bits of unpacked arrays over the whole array (--names flat), as synthesis does, so that
# the registers of both sides pair by name
equivalence-reference:
	@test -n "$(RTL_FILES)" || { echo "eqcheck: $(DESIGN_JSON) lists no RTL files"; exit 1; }
	@mkdir -p $(EQ_ROOT)/ref
	@gatesyn ref --top $(TOP) --names flat $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) \
	  --findings $(EQ_ROOT)/ref/findings.txt --threads $(EQ_THREADS) -o $(EQ_ROOT)/ref/ref.v $(RTL_FILES) \
	  > $(EQ_ROOT)/ref/ref.log 2>&1 || { tail -5 $(EQ_ROOT)/ref/ref.log; echo "eqcheck: no reference"; exit 1; }

# job file and run
# $(1) is the run folder below EQ_ROOT, and its net.v the netlist to check
define eqcheck_run
sed -e 's#@GOLDEN@#ref/ref.v#; s#@BOXES@#ref/ref.v.boxes#; s#@CANDIDATE@#$(1)/net.v#; s#@TOP@#$(TOP)#' \
  -e "s#@LIBS@#$(EQ_LIB_LIST)#" \
  -e "s#@HINTS@#$$(realpath $(EQ_STAGES))#; s#@THREADS@#$(EQ_THREADS)#; s#@BUDGET@#$(EQ_BUDGET)#" \
  -e 's#@REPORT@#$(1)/report.json#; s#@LOG@#$(1)/eqcheck.log#' $(EQ_JOB) > $(EQ_ROOT)/$(1)/job.yaml; \
start=$$(date +%s); \
(cd $(EQ_ROOT) && eqcheck --config $(1)/job.yaml) > $(EQ_ROOT)/$(1)/eqcheck.out 2>&1; status=$$?; \
grep -v 'is at work' $(EQ_ROOT)/$(1)/eqcheck.out | tail -12; \
$(PYTHON) tools/eqcheck_summary.py $(EQ_ROOT)/$(1)/report.json; \
echo "eqcheck $(1): exit $$status after $$(( $$(date +%s) - start )) s"
endef

# check of the netlist
EQ_RUN ?= $(basename $(notdir $(EQ_NETLIST)))
equivalence: equivalence-reference
	@test -f $(EQ_NETLIST) || { echo "eqcheck: $(EQ_NETLIST) is missing, so nothing was checked"; exit 1; }
	@test -d $(EQ_STAGES) || { echo "eqcheck: $(EQ_STAGES) is missing, so the synthesis run has no stages"; exit 1; }
	@rm -rf $(EQ_ROOT)/$(EQ_RUN) && mkdir -p $(EQ_ROOT)/$(EQ_RUN)
	@$(PYTHON) tools/remove_ports.py --top $(TOP) $(addprefix --port ,$(EQ_REMOVED_PORTS)) \
	  $(EQ_NETLIST) $(EQ_ROOT)/$(EQ_RUN)/net.v
	@$(call eqcheck_run,$(EQ_RUN)); \
	if [ $$status -ne 0 ]; then echo "eqcheck: FAILED, $(EQ_NETLIST) is not proved equal to the RTL"; exit 1; fi; \
	echo "eqcheck: $(EQ_NETLIST) is equal to the RTL"

# revision B's netlist, in a run folder of its own
equivalence-b:
	@$(MAKE) --no-print-directory equivalence EQ_NETLIST=build/flow_b/eco/eco.v EQ_RUN=eco_b

# check of a netlist with one gate inverted, which must be found
# the gate sits one register before a port, so that the difference reaches a port within a few clocks, whereas
# one deep in the datapath can end without an answer (exit 2)
EQ_BAD_PORT ?= pkt_out_tdata[0]
equivalence-bad: equivalence-reference
	@test -f $(EQ_NETLIST) || { echo "eqcheck-bad: $(EQ_NETLIST) is missing, so nothing was checked"; exit 1; }
	@rm -rf $(EQ_ROOT)/bad && mkdir -p $(EQ_ROOT)/bad
	@$(PYTHON) tools/remove_ports.py --top $(TOP) $(addprefix --port ,$(EQ_REMOVED_PORTS)) \
	  $(EQ_NETLIST) $(EQ_ROOT)/bad/whole.v
	@$(PYTHON) tools/invert_gate.py --port '$(EQ_BAD_PORT)' $(EQ_ROOT)/bad/whole.v $(EQ_ROOT)/bad/net.v
	@rm $(EQ_ROOT)/bad/whole.v
	@$(call eqcheck_run,bad); \
	if [ $$status -ne 1 ]; then echo "eqcheck-bad: FAILED, the inverted gate was not reported (exit $$status)"; exit 1; fi; \
	echo "eqcheck-bad: the inverted gate was found"
