# EQUIVALENCE
# eqcheck proves each netlist against a reference written from the RTL by gatesyn. The reference takes the clock
# gate wrapper from syn/, as synthesis does, and a job of its own proves that one-cell module equal to the RTL's;
# the other wrappers of syn/ are proved against the RTL's within each level.
# eqcheck refuses paths through links and inputs in its working folder, so each job runs in the real folder under
# build/ with its inputs in in/.

EQCHECK ?= eqcheck
EQ_THREADS ?= 8
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_CELL_LIBS := $(foreach flavour,LVT RVT SLVT,$(addprefix $(EQ_LIB_DIR)/asap7sc7p5t_, \
  AO_$(flavour)_SS_nldm_211120.lib.gz INVBUF_$(flavour)_SS_nldm_220122.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz \
  SEQ_$(flavour)_SS_nldm_220123.lib SIMPLE_$(flavour)_SS_nldm_211120.lib.gz))
EQ_STAGE_MACROS := $(addprefix $(EQ_LIB_DIR)/,fakeram_256x128.lib fakeram_256x64.lib fakeregfile_128x64.lib)
EQ_TOP_MACROS := $(EQ_LIB_DIR)/fakeram7_64x256.lib
quoted_list = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))

# $(call eq_reference,TOP,RTL,MACRO_LIBS,OPTIONS): in/ref.v of the job folder $(@D).
define eq_reference
rm -rf $(@D)/in && mkdir -p $(@D)/in
$(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQ_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(3)) $(4) \
  $(if $(ACTION_UNITS),$(if $(filter mau_stage,$(1)),-G ACTION_UNITS=$(ACTION_UNITS))) \
  -o $(@D)/in/ref.v --findings $(@D)/in/ref.findings $(addprefix -v ,$(2)) syn/mau_clock_gate.v \
  > $(@D)/ref.log 2>&1 || { cat $(@D)/ref.log; exit 1; }
endef

# $(call eq_run,TOP,CLOCKS,MACRO_LIBS,EXTRA_KEYS): runs the job in $(@D) and touches $@ on a pass. Where the
# reference holds an x (a read past the end of an array, say), any value of the netlist passes there, and the
# findings that say so are printed.
define eq_run
grep -E '^(x|undriven|full_case|parallel_case) ' $(@D)/in/ref.findings \
  && echo dont_care > $(@D)/golden_x || echo free > $(@D)/golden_x
sed -e "s|@TOP@|$(1)|" -e "s|@CLOCKS@|$(call quoted_list,$(2))|" -e "s|@GOLDEN_X@|$$(cat $(@D)/golden_x)|" \
  -e "s|@LIBERTY@|$(call quoted_list,$(EQ_CELL_LIBS) $(3))|" -e "s|^threads: .*|threads: $(EQ_THREADS)|" \
  tools/eqcheck.yaml > $(@D)/job.yaml
printf '%s\n' $(4) >> $(@D)/job.yaml
cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
  grep -h 'Verdict' eqcheck.log | cut -c1-400; exit $$status
touch $@
endef

# SYNTHESIZED NETLISTS
build/mau_stage/eqcheck/synth/pass: $(STAGE_SYNTH)/mau_stage.v tools/eqcheck.yaml
	$(call eq_reference,mau_stage,$(STAGE_RTL),$(EQ_STAGE_MACROS))
	cp $(STAGE_SYNTH)/mau_stage.v $(@D)/in/net.v
	cp -r $(STAGE_SYNTH)/stages $(@D)/in/st
	$(call eq_run,mau_stage,core_clk,$(EQ_STAGE_MACROS),"hints: ['in/st']")

# Two clocks: the control rule, which looks for pulses on clocks and resets, does not serve across them.
build/mau_top/eqcheck/synth/pass: $(TOP_SYNTH)/mau_top.v tools/eqcheck.yaml
	$(call eq_reference,mau_top,$(TOP_RTL),$(EQ_TOP_MACROS),--blackbox mau_stage)
	cp $(TOP_SYNTH)/mau_top.v $(@D)/in/net.v
	cp -r $(TOP_SYNTH)/stages $(@D)/in/st
	$(call eq_run,mau_top,core_clk ring_clk,$(EQ_TOP_MACROS),"hints: ['in/st']" "control_rule: off")

# CLOCK GATE CELL
# The kit's clock-gating cell against the latch and AND of the RTL. Without the control rule, since the cell's
# own latch has no partner in the RTL; the rest of the design is proved with the cell in both designs.
build/mau_stage/eqcheck/clock_gate/pass: rtl/mau_clock_gate.sv syn/mau_clock_gate.v tools/eqcheck.yaml
	rm -rf $(@D)/in && mkdir -p $(@D)/in
	$(GATESYN) ref --top mau_clock_gate -o $(@D)/in/ref.v --findings $(@D)/in/ref.findings rtl/mau_clock_gate.sv \
	  > $(@D)/ref.log 2>&1 \
	  || { cat $(@D)/ref.log; exit 1; }
	cp syn/mau_clock_gate.v $(@D)/in/net.v
	$(call eq_run,mau_clock_gate,clk,,"control_rule: off")

equivalence-synth: build/mau_stage/eqcheck/clock_gate/pass build/mau_stage/eqcheck/synth/pass \
  build/mau_top/eqcheck/synth/pass

.PHONY: equivalence-synth

# PLACED STAGE
# The layout's placed database, written out as DEF for the early sign-off and as Verilog for the proof.
LAYPNR_EXPORT ?= laypnr
STAGE_PLACED := build/mau_stage/placed
STAGE_PLACED_DEF := $(STAGE_PLACED)/mau_stage.def
STAGE_PLACED_NETLIST := $(STAGE_PLACED)/mau_stage.v

# Each file is replaced only when its content changes, so the checks behind it are not redone for nothing.
$(STAGE_PLACED_DEF): layout-stage-place
	mkdir -p $(@D)
	ODB_FILE=$(call layout_results,stage)/3_place.odb DEF_FILE=$(abspath $@).new \
	  $(LAYPNR_EXPORT) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(@D)/def.log 2>&1 \
	  || { cat $(@D)/def.log; exit 1; }
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(STAGE_PLACED_NETLIST): $(STAGE_PLACED_DEF)
	ODB_FILE=$(call layout_results,stage)/3_place.odb VERILOG_FILE=$(abspath $@).new \
	  $(LAYPNR_EXPORT) -exit -no_init $(FLOW_HOME)/scripts/write_verilog.tcl > $(@D)/verilog.log 2>&1 \
	  || { cat $(@D)/verilog.log; exit 1; }
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The placed netlist holds scan flops, held in functional mode by scan_en, and chains whose ends drive scan_out,
# which the RTL ties low: scan_out leaves both designs.
build/mau_stage/eqcheck/placed/pass: $(STAGE_PLACED_NETLIST) $(STAGE_SYNTH)/mau_stage.v tools/eqcheck.yaml
	$(call eq_reference,mau_stage,$(STAGE_RTL),$(EQ_STAGE_MACROS),--remove-port scan_out)
	$(PYTHON) tools/eqcheck_remove_port.py $(STAGE_PLACED_NETLIST) $(@D)/in/net.v scan_out
	cp -r $(STAGE_SYNTH)/stages $(@D)/in/st
	$(call eq_run,mau_stage,core_clk,$(EQ_STAGE_MACROS),"hints: ['in/st']" "constants: {scan_en: 0}" \
	  "ignored_cells: ['TAPCELL*']")

equivalence-placed: build/mau_stage/eqcheck/placed/pass

.PHONY: equivalence-placed

# RELEASE RTL AGAINST THE FROZEN RTL
# The RTL of the freeze commit, taken from the history, is the reference. The release's RTL is written as
# generic gates with every register under its own name and polarity, so that eqcheck pairs the registers one to
# one and finds those that the release holds inverted. A pass proves every output and the next state of every
# register equal from any two states that agree on the pairs, the reset state among them. The units that the
# fix of design review R28 changed are proved in two steps instead: release 1.2.1's RTL against the frozen RTL,
# then the working tree's text against release 1.2.1's RTL with the R28 patch applied.
FROZEN_RTL_COMMIT := f53d1cf
FROZEN_BUILD := build/polarity_proof
FROZEN_RTL_DIR := $(FROZEN_BUILD)/rtl_$(FROZEN_RTL_COMMIT)
FROZEN_BUDGET_S ?= 900
frozen_files = $(addprefix $(FROZEN_RTL_DIR)/,$(1))

$(FROZEN_RTL_DIR)/extracted:
	git cat-file -e $(FROZEN_RTL_COMMIT)^{commit} \
	  || { echo "commit $(FROZEN_RTL_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	git archive $(FROZEN_RTL_COMMIT) rtl | tar -x -C $(@D)
	touch $@

# $(call frozen_reference,TOP,RTL,MACRO_LIBS,OPTIONS): in/ref.v of the job folder $(@D).
define frozen_reference
rm -rf $(@D)/in && mkdir -p $(@D)/in
$(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQ_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(3)) $(4) \
  -o $(@D)/in/ref.v --findings $(@D)/in/ref.findings $(addprefix -v ,$(2)) syn/mau_clock_gate.v \
  > $(@D)/ref.log 2>&1 || { cat $(@D)/ref.log; exit 1; }
endef

# $(call release_gates,TOP,RTL,MACRO_LIBS,BOXES): in/net.v of the job folder $(@D). gatesyn picks the form of a
# dump by its suffix, so the file is renamed after it is written.
define release_gates
$(GATESYN) tools/rtl_gates.tcl $(1) $(@D)/in/net.gates.v '$(or $(strip $(3)),-)' '$(or $(strip $(4)),-)' $(2) \
  > $(@D)/gates.log 2>&1 || { cat $(@D)/gates.log; exit 1; }
mv $(@D)/in/net.gates.v $(@D)/in/net.v
endef

# $(call frozen_job,TOP,CLOCKS,MACRO_LIBS,POLARITY,EXTRA_KEYS): runs the job in $(@D) and writes its exit status
# to $(@D)/status. The outer time-out only catches a job that overruns its own budget.
define frozen_job
sed -e "s|@TOP@|$(1)|" -e "s|@CLOCKS@|$(call quoted_list,$(2))|" -e "s|@POLARITY@|$(4)|" \
  -e "s|@BUDGET@|$(FROZEN_BUDGET_S)|" -e "s|@LIBERTY@|$(call quoted_list,$(EQ_CELL_LIBS) $(3))|" \
  tools/eqcheck_frozen.yaml > $(@D)/job.yaml
printf '%s\n' $(5) >> $(@D)/job.yaml
cd $$(realpath $(@D)) && { timeout $$(($(FROZEN_BUDGET_S) + 300)) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
  echo $$? > status; }
grep -h 'Verdict' $(@D)/eqcheck.log | cut -c1-600; echo "exit $$(cat $(@D)/status)"
endef

# $(call frozen_passed,INVERTED): a pass of the job in $(@D) counts only with exactly INVERTED register bits held
# inverted, the number that the release's RTL gives, so that the pairs that eqcheck found are those of the text.
define frozen_passed
test "$$(cat $(@D)/status)" = 0
$(PYTHON) -c 'import json, sys; count = json.load(open(sys.argv[1]))["registers"]["turned_count"]; \
  print(f"{count} register bits inverted, {sys.argv[2]} expected"); sys.exit(count != int(sys.argv[2]))' \
  $(@D)/report.json $(1)
touch $@
endef

# STAGE
$(FROZEN_BUILD)/mau_stage/pass: $(FROZEN_RTL_DIR)/extracted $(STAGE_RTL) tools/rtl_gates.tcl tools/eqcheck_frozen.yaml
	$(call frozen_reference,mau_stage,$(call frozen_files,$(STAGE_RTL)),$(EQ_STAGE_MACROS))
	$(call release_gates,mau_stage,$(STAGE_RTL),$(EQ_STAGE_MACROS))
	$(call frozen_job,mau_stage,core_clk,$(EQ_STAGE_MACROS),either)
	$(call frozen_passed,3372)

# RELEASE 1.2.1 WITH THE R28 PATCH
# Release 1.2.1 signed off the R28 fix as a patch on a copy of its RTL. Its RTL and its patch are taken from
# the history, the patch is applied as make applied it then, and every file of rtl/ must equal the patched copy
# byte for byte, with no file more or less on either side.
R28_COMMIT := cbb9016
R28_PATCH := eco/r28.patch
R28_FILES := rtl/mau_command_unit.sv rtl/mau_ring_node.sv rtl/mau_top.sv
R28_BASE_DIR := $(FROZEN_BUILD)/rtl_$(R28_COMMIT)
R28_PATCHED_DIR := $(FROZEN_BUILD)/rtl_$(R28_COMMIT)_r28
r28_base_files = $(addprefix $(R28_BASE_DIR)/,$(1))

$(R28_BASE_DIR)/extracted:
	git cat-file -e $(R28_COMMIT)^{commit} \
	  || { echo "commit $(R28_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	git archive $(R28_COMMIT) rtl | tar -x -C $(@D)
	touch $@

$(R28_PATCHED_DIR)/patched: $(R28_BASE_DIR)/extracted
	rm -rf $(@D) && mkdir -p $(@D)
	git show $(R28_COMMIT):$(R28_PATCH) > $(FROZEN_BUILD)/r28.patch
	cp -r $(R28_BASE_DIR)/rtl $(@D)/rtl
	patch --forward --batch --fuzz=0 --no-backup-if-mismatch -p1 -d $(@D) < $(FROZEN_BUILD)/r28.patch
	touch $@

# $(call r28_compare,DIR): DIR/rtl against the patched copy, file by file.
define r28_compare
status=0; equal=0; \
for name in $$({ ls $(1)/rtl; ls $(R28_PATCHED_DIR)/rtl; } | sort -u); do \
  if cmp -s $(1)/rtl/$$name $(R28_PATCHED_DIR)/rtl/$$name; then equal=$$((equal + 1)); \
  else echo "rtl/$$name differs from release 1.2.1's RTL with the R28 patch, or is missing on one side"; status=1; fi; \
done; \
echo "$$equal files equal to release 1.2.1's RTL with the R28 patch"; exit $$status
endef

$(FROZEN_BUILD)/r28_text/pass: $(R28_PATCHED_DIR)/patched $(wildcard rtl/*)
	mkdir -p $(@D)
	$(call r28_compare,.)
	touch $@

# A copy of rtl/ with one character of the command unit changed must fail the comparison on that file alone.
$(FROZEN_BUILD)/r28_text/case_edit/fails: $(R28_PATCHED_DIR)/patched $(wildcard rtl/*)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	sed -i -e 's/&& !ring_in_reset;/\&\& ring_in_reset;/' $(@D)/rtl/mau_command_unit.sv
	! cmp -s rtl/mau_command_unit.sv $(@D)/rtl/mau_command_unit.sv || { echo "case edit: the edit did not apply"; exit 1; }
	( $(call r28_compare,$(@D)) ) > $(@D)/compare.log; status=$$?; cat $(@D)/compare.log; \
	  test $$status = 1 && test "$$(grep -c ' differs ' $(@D)/compare.log)" = 1 \
	  && grep -q '^rtl/mau_command_unit.sv differs ' $(@D)/compare.log
	touch $@

rtl-r28-proof: $(FROZEN_BUILD)/r28_text/pass $(FROZEN_BUILD)/r28_text/case_edit/fails

.PHONY: rtl-r28-proof

# TOP, UNIT BY UNIT
# Jobs on the whole top ran out of budget before they had paired the registers, so the top is proved unit by
# unit. The issue section and the egress are proved from rtl/. The command unit and the ring node are proved
# from release 1.2.1's RTL, to which rtl/ adds only the R28 patch. Every other module of the top, and the top's
# own text before the patch, stays as frozen, which same_text holds. Each unit is proved with its inputs free, so
# the proofs compose into one for the top.
FROZEN_TOP_UNITS := mau_issue mau_egress mau_command_unit mau_ring_node
FROZEN_UNIT_FILES := rtl/mau_issue.sv rtl/mau_front_end.sv rtl/mau_flow_hash.sv rtl/mau_scoreboard.sv \
  rtl/mau_egress.sv rtl/mau_command_unit.sv rtl/mau_ring_node.sv
FROZEN_PROVED_FILES := $(filter-out rtl/mau_clock_gate.sv,$(STAGE_RTL)) $(FROZEN_UNIT_FILES)
FROZEN_INVERTED_mau_issue := 1640
FROZEN_INVERTED_mau_egress := 512
FROZEN_INVERTED_mau_command_unit := 128
FROZEN_RELEASE_RTL_mau_issue = $(TOP_RTL)
FROZEN_RELEASE_RTL_mau_egress = $(TOP_RTL)
FROZEN_RELEASE_RTL_mau_command_unit = $(call r28_base_files,$(TOP_RTL))
release_text = $(if $(filter $(R28_FILES),$(1)),$(call r28_base_files,$(1)),$(1))

$(FROZEN_BUILD)/mau_top/same_text: $(FROZEN_RTL_DIR)/extracted $(R28_BASE_DIR)/extracted $(TOP_RTL)
	mkdir -p $(@D)
	status=0; \
	for file in $(foreach file,$(filter-out $(FROZEN_PROVED_FILES),$(TOP_RTL)),$(file):$(call release_text,$(file))); do \
	  cmp -s $${file#*:} $(FROZEN_RTL_DIR)/$${file%%:*} || { echo "$${file#*:} differs from the frozen RTL"; status=1; }; \
	done; \
	exit $$status
	touch $@

$(FROZEN_BUILD)/mau_top/%/pass: $(FROZEN_RTL_DIR)/extracted $(R28_BASE_DIR)/extracted $(TOP_RTL) tools/rtl_gates.tcl \
  tools/eqcheck_frozen.yaml
	$(call frozen_reference,$*,$(call frozen_files,$(TOP_RTL)),$(EQ_TOP_MACROS))
	$(call release_gates,$*,$(FROZEN_RELEASE_RTL_$*),$(EQ_TOP_MACROS))
	$(call frozen_job,$*,$(if $(filter mau_issue,$*),core_clk,clk),$(EQ_TOP_MACROS),either)
	$(call frozen_passed,$(FROZEN_INVERTED_$*))

# The frozen ring node gates all fields of a slot with one clock gate, the release each field with its own.
# eqcheck takes a clock gate of the netlist for an enable, but not one of the reference, so the reference is the
# frozen ring node with its slot gate written as an enable, and a job of its own proves that rewrite. scan_en is
# held low because with it high every gate passes the clock: the frozen slot registers then still load one field
# by the word while the release loads them all, where the netlist shifts its scan chains instead.
FROZEN_RING_ENABLES := $(FROZEN_BUILD)/ring_node_enables/mau_ring_node.sv
frozen_ring_files = $(patsubst $(FROZEN_RTL_DIR)/rtl/mau_ring_node.sv,$(FROZEN_RING_ENABLES),$(call frozen_files,$(TOP_RTL)))

$(FROZEN_RING_ENABLES): $(FROZEN_RTL_DIR)/extracted tools/clock_gate_to_enable.py
	mkdir -p $(@D)
	$(PYTHON) tools/clock_gate_to_enable.py $(FROZEN_RTL_DIR)/rtl/mau_ring_node.sv $@ u_slot_gate

$(FROZEN_BUILD)/mau_top/mau_ring_node/pass: $(FROZEN_RING_ENABLES) $(R28_BASE_DIR)/extracted tools/rtl_gates.tcl \
  tools/eqcheck_frozen.yaml
	$(call frozen_reference,mau_ring_node,$(frozen_ring_files))
	$(call release_gates,mau_ring_node,$(call r28_base_files,$(TOP_RTL)))
	$(call frozen_job,mau_ring_node,clk,,either,"clock_gates: as_enables" "constants: {scan_en: 0}")
	$(call frozen_passed,228)

$(FROZEN_BUILD)/ring_node_rewrite/pass: $(FROZEN_RING_ENABLES) tools/rtl_gates.tcl tools/eqcheck_frozen.yaml
	$(call frozen_reference,mau_ring_node,$(frozen_ring_files))
	$(call release_gates,mau_ring_node,$(call frozen_files,$(TOP_RTL)))
	$(call frozen_job,mau_ring_node,clk,,same,"clock_gates: as_enables")
	$(call frozen_passed,0)

$(FROZEN_BUILD)/mau_top/pass: $(FROZEN_BUILD)/mau_top/same_text $(FROZEN_BUILD)/r28_text/pass \
  $(FROZEN_BUILD)/ring_node_rewrite/pass $(foreach unit,$(FROZEN_TOP_UNITS),$(FROZEN_BUILD)/mau_top/$(unit)/pass)
	touch $@

# FAILING CASES
# Copies of the release's stage RTL with one edit each, which the stage's job has to find not equivalent: a
# register whose complement its reader no longer undoes, and one bit of a register flipped.
FROZEN_CASE_complement := s/assign out_data = ~step9_data_n;/assign out_data = step9_data_n;/
FROZEN_CASE_bit := s/step8_immediate_n <= ~step7_immediate;/step8_immediate_n <= ~step7_immediate ^ 1;/

$(FROZEN_BUILD)/case_%/fails: $(FROZEN_RTL_DIR)/extracted $(STAGE_RTL) tools/rtl_gates.tcl tools/eqcheck_frozen.yaml
	$(call frozen_reference,mau_stage,$(call frozen_files,$(STAGE_RTL)),$(EQ_STAGE_MACROS))
	rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl
	cp $(STAGE_RTL) $(@D)/rtl/
	sed -i -e '$(FROZEN_CASE_$*)' $(@D)/rtl/mau_lane.sv
	! cmp -s rtl/mau_lane.sv $(@D)/rtl/mau_lane.sv || { echo "case $*: the edit did not apply"; exit 1; }
	$(call release_gates,mau_stage,$(addprefix $(@D)/,$(STAGE_RTL)),$(EQ_STAGE_MACROS))
	$(call frozen_job,mau_stage,core_clk,$(EQ_STAGE_MACROS),either)
	test "$$(cat $(@D)/status)" = 1 && grep -q 'Verdict: NOT-EQUIVALENT' $(@D)/eqcheck.log && touch $@

polarity-proof: $(FROZEN_BUILD)/mau_stage/pass $(FROZEN_BUILD)/mau_top/pass $(FROZEN_BUILD)/case_complement/fails \
  $(FROZEN_BUILD)/case_bit/fails rtl-r28-proof

.PHONY: polarity-proof
