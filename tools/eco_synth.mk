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
# passes the stages' chains straight to them and the layout threads its own flops in between. ECO_GOLDEN and
# ECO_FINAL_NETLIST_<revision> can be given on the command line.
#
# One job that leaves the registers free found no relation between them, so the proof takes two jobs:
# - pairs: the golden against a cut copy of the routed netlist, register by register. The ECO's spare flop
#   pairs with the golden register that the change list names, by behaviour and with either polarity, and
#   a register that kept its name but for synthesis's kind suffix takes the golden's name. Candidate
#   registers with no partner (unused spare flops, and outstanding_stale, which the ECO no longer reads) leave
#   the copy with their outputs tied low.
# - cut: that copy against the routed netlist, with registers free, which proves that the cut registers
#   change no output.
# A pass needs both, and the pairs job has to have renamed and inverted exactly the spare flops of the change
# list.
ECO_GOLDEN ?= $(ECO_SYNTH)/mau_top.v
ECO_REVISIONS := base strip
eco_results = $(LAYOUT_BUILD)/mau_top/layout/results/asap7/mau_top/$(1)_eco
ECO_SCAN_OUTPUTS := scan_out scan_ring_out
ECO_PROOF_BUDGET_S ?= 900
ECO_PROOF_INPUTS := $(STAGE_VIEWS)/mau_stage_slow.lib tools/eqcheck_netlists.yaml tools/eqcheck_eco_pairs.yaml \
  tools/eqcheck_eco_pairs.py tools/eqcheck_remove_port.py

# $(call eco_job,JOB,TEMPLATE): writes the job file in $(@D)/JOB, runs it there and keeps its exit status.
define eco_job
sed -e "s|@CLOCKS@|$(call quoted_list,core_clk ring_clk)|" -e "s|@THREADS@|$(EQ_THREADS)|" \
  -e "s|@BUDGET@|$(ECO_PROOF_BUDGET_S)|" \
  -e "s|@LIBERTY@|$(call quoted_list,$(EQ_CELL_LIBS) $(EQ_TOP_MACROS) $(STAGE_VIEWS)/mau_stage_slow.lib)|" \
  $(2) > $(@D)/$(1)/job.yaml
cd $$(realpath $(@D)/$(1)) && { timeout $$(($(ECO_PROOF_BUDGET_S) + 300)) $(EQCHECK) --config job.yaml \
  > eqcheck.log 2>&1; echo $$? > status; }
grep -h 'Verdict' $(@D)/$(1)/eqcheck.log | cut -c1-400; echo "$(1): exit $$(cat $(@D)/$(1)/status)"
endef

# $(call eco_pair_jobs,CANDIDATE,CHANGES): both jobs of the candidate netlist in $(@D).
define eco_pair_jobs
rm -rf $(@D) && mkdir -p $(@D)/pairs/in $(@D)/cut/in
printf 'golden %s\ncandidate %s\nchanges %s\n' $(ECO_GOLDEN) $(1) $(2) > $(@D)/inputs.txt
$(PYTHON) tools/eqcheck_remove_port.py $(ECO_GOLDEN) $(@D)/golden.v $(ECO_SCAN_OUTPUTS)
$(PYTHON) tools/eqcheck_remove_port.py $(1) $(@D)/cut/in/net.v $(ECO_SCAN_OUTPUTS)
$(PYTHON) tools/eqcheck_eco_pairs.py $(@D)/golden.v $(@D)/cut/in/net.v $(2) $(@D)/pairs/in/golden.v \
  $(@D)/pairs/in/net.v $(@D)/pairs.json
cp $(@D)/pairs/in/net.v $(@D)/cut/in/golden.v
$(call eco_job,pairs,tools/eqcheck_eco_pairs.yaml)
$(call eco_job,cut,tools/eqcheck_netlists.yaml)
endef

define eco_layout_proof
ECO_FINAL_NETLIST_$(1) ?= $(call eco_results,$(1))/6_final.v
ECO_CHANGES_$(1) ?= $(call eco_results,$(1))/eco_changes.tsv

$(ECO_EQCHECK)/layout_$(1)/pass: $$(ECO_GOLDEN) $$(ECO_FINAL_NETLIST_$(1)) $$(ECO_CHANGES_$(1)) $(ECO_PROOF_INPUTS)
	$$(call eco_pair_jobs,$$(ECO_FINAL_NETLIST_$(1)),$$(ECO_CHANGES_$(1)))
	test "$$$$(cat $$(@D)/pairs/status)" = 0 && test "$$$$(cat $$(@D)/cut/status)" = 0
	$(PYTHON) tools/eqcheck_eco_pairs.py check $$(@D)/pairs.json $$(@D)/pairs/report.json
	touch $$@

equivalence-eco-layout-$(1): $(ECO_EQCHECK)/layout_$(1)/pass

.PHONY: equivalence-eco-layout-$(1)
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_layout_proof,$(revision))))

equivalence-eco-layout: $(foreach revision,$(ECO_REVISIONS),equivalence-eco-layout-$(revision))

# FAILING CASE
# A copy of the base ECO netlist with the A1 and B pins of the acknowledge's hold term swapped. The pairs job
# must not pass. It ends without an answer (exit 2) where the wrong cone keeps eqcheck from pairing the spare
# flop by behaviour, so either 1 or 2 counts as the expected failure.
ECO_CASE_DIR := $(ECO_EQCHECK)/case_swapped
ECO_CASE_CELL := spare_24_OAI21x1_0

$(ECO_CASE_DIR)/in/net.v: $(ECO_FINAL_NETLIST_base)
	mkdir -p $(@D)
	$(PYTHON) tools/eqcheck_eco_pairs.py swap $< $@ $(ECO_CASE_CELL) A1 B
	! cmp -s $< $@ || { echo "case swapped: the edit did not apply"; exit 1; }

$(ECO_CASE_DIR)/check/fails: $(ECO_CASE_DIR)/in/net.v $(ECO_GOLDEN) $(ECO_CHANGES_base) $(ECO_PROOF_INPUTS)
	$(call eco_pair_jobs,$(ECO_CASE_DIR)/in/net.v,$(ECO_CHANGES_base))
	status=$$(cat $(@D)/pairs/status); test "$$status" = 1 -o "$$status" = 2
	touch $@

equivalence-eco-layout-cases: $(ECO_CASE_DIR)/check/fails

.PHONY: eco-synth equivalence-eco-synth equivalence-eco-layout equivalence-eco-layout-cases
