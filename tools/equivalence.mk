# EQUIVALENCE
# eqcheck proves each netlist against a reference written from the RTL by gatesyn. The reference takes the clock
# gate wrapper from syn/, as synthesis does, and a job of its own proves that one-cell module equal to the RTL's;
# the other wrappers of syn/ are proved against the RTL's within each level.
# eqcheck refuses paths through links and inputs in its working folder, so each job runs in the real folder under
# build/ with its inputs in in/.

EQCHECK ?= eqcheck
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
  -e "s|@LIBERTY@|$(call quoted_list,$(EQ_CELL_LIBS) $(3))|" tools/eqcheck.yaml > $(@D)/job.yaml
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
