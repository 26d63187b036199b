# ECO SYNTHESIS
# gatesyn on the ECO's RTL copy (make eco-rtl), through the top's own script, into build/eco/synth. The copy
# keeps design.json's file order, so that the netlist differs from the frozen top's only by the patch.
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_RTL)/%,$(TOP_RTL))
ECO_SYNTH_INPUTS := $(ECO_TOP_RTL) $(wildcard syn/*.v) constraints/mau_top.sdc constraints/mau_top.func.sdc \
  tools/synth_setup.tcl tools/synth_top.tcl tools/synth_eco_top.tcl
SYNTH_THREADS ?= 8

$(ECO_SYNTH)/inputs.sha: $(ECO_BUILD)/rtl.done FORCE
	$(call content_stamp,$(ECO_SYNTH_INPUTS),$(GATESYN_VERSION))

$(ECO_SYNTH)/mau_top.v: $(ECO_SYNTH)/inputs.sha
	rm -rf $(ECO_SYNTH)/stages
	SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth_eco_top.tcl $(ECO_SYNTH) $(ECO_TOP_RTL) \
	  > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	grep -h 'FLOW-04[0-6]' $(ECO_SYNTH)/synth.log | cut -c1-300
	cp constraints/mau_top.sdc $(ECO_SYNTH)/mau_top.sdc

$(ECO_SYNTH)/report.txt: $(ECO_SYNTH)/mau_top.v
	$(synth_report)

eco-synth: $(ECO_SYNTH)/report.txt

# ECO NETLIST AGAINST THE ECO RTL
# The same job as the frozen top's, on the patched copy. The clock gate cell's own proof serves both.
ECO_EQCHECK := $(ECO_BUILD)/eqcheck

$(ECO_EQCHECK)/synth/pass: $(ECO_SYNTH)/mau_top.v tools/eqcheck.yaml
	$(call eq_reference,mau_top,$(ECO_TOP_RTL),$(EQ_TOP_MACROS),--blackbox mau_stage)
	cp $(ECO_SYNTH)/mau_top.v $(@D)/in/net.v
	cp -r $(ECO_SYNTH)/stages $(@D)/in/st
	$(call eq_run,mau_top,core_clk ring_clk,$(EQ_TOP_MACROS),"hints: ['in/st']" "control_rule: off")

equivalence-eco-synth: build/mau_stage/eqcheck/clock_gate/pass $(ECO_EQCHECK)/synth/pass

# ECO LAYOUT AGAINST THE ECO NETLIST
# The routed netlist of each ECO revision against the fresh synthesis, netlist to netlist, in functional mode.
# The stage is a box read from its slow Liberty view. The scan outputs leave both netlists, since synthesis
# passes the stages' chains straight to them and the layout threads its own flops in between. Spare cells
# drive nothing and drop out of the candidate. ECO_GOLDEN and ECO_FINAL_NETLIST_<revision> can be given on
# the command line, for example to prove a layout of the frozen netlist against the frozen synthesis.
ECO_GOLDEN ?= $(ECO_SYNTH)/mau_top.v
ECO_REVISIONS := base strip
eco_results = $(LAYOUT_BUILD)/mau_top/layout/results/asap7/mau_top/$(1)_eco
ECO_SCAN_OUTPUTS := scan_out scan_ring_out

define eco_layout_proof
ECO_FINAL_NETLIST_$(1) ?= $(call eco_results,$(1))/6_final.v

$(ECO_EQCHECK)/layout_$(1)/pass: $$(ECO_GOLDEN) $$(ECO_FINAL_NETLIST_$(1)) $(STAGE_VIEWS)/mau_stage_slow.lib \
  tools/eqcheck_netlists.yaml
	rm -rf $$(@D) && mkdir -p $$(@D)/in
	$(PYTHON) tools/eqcheck_remove_port.py $$(ECO_GOLDEN) $$(@D)/in/golden.v $(ECO_SCAN_OUTPUTS)
	$(PYTHON) tools/eqcheck_remove_port.py $$(ECO_FINAL_NETLIST_$(1)) $$(@D)/in/net.v $(ECO_SCAN_OUTPUTS)
	sed -e "s|@CLOCKS@|$(call quoted_list,core_clk ring_clk)|" -e "s|@THREADS@|$(EQ_THREADS)|" \
	  -e "s|@LIBERTY@|$(call quoted_list,$(EQ_CELL_LIBS) $(EQ_TOP_MACROS) $(STAGE_VIEWS)/mau_stage_slow.lib)|" \
	  tools/eqcheck_netlists.yaml > $$(@D)/job.yaml
	printf 'golden %s\ncandidate %s\n' $$(ECO_GOLDEN) $$(ECO_FINAL_NETLIST_$(1)) > $$(@D)/inputs.txt
	cd $$$$(realpath $$(@D)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$$$?; \
	  grep -h 'Verdict' eqcheck.log | cut -c1-400; exit $$$$status
	touch $$@

equivalence-eco-layout-$(1): $(ECO_EQCHECK)/layout_$(1)/pass

.PHONY: equivalence-eco-layout-$(1)
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_layout_proof,$(revision))))

equivalence-eco-layout: $(foreach revision,$(ECO_REVISIONS),equivalence-eco-layout-$(revision))

.PHONY: eco-synth equivalence-eco-synth equivalence-eco-layout
