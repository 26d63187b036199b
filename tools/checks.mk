# PROJECT CHECKS THAT RUN THE LAYOUT TOOL OR THE SIMULATOR
# The Makefile gives the inputs (CHECK_* variables) and runs the other checks. laypnr times the hierarchy
# flat, since it reads a stage's parasitics under each instance path in seconds, and Poppy runs the four-state
# and scan simulations.

CHECK_TIMER ?= laypnr
CHECK_SIMULATOR ?= poppy
CHECK_SIM_THREADS ?= 4
CHECK_SIM = $(CHECK_SIMULATOR) sim --timescale 1ns/1ps --threads $(CHECK_SIM_THREADS) --cache $(CHECKS_BUILD)/poppy

# FLAT TIMING
# Each mode at each corner in a session of its own, four side by side on one thread each. ASAP7 has one set
# of RC rules, so a layout's own extraction can stand for both corners (FLAT_TOP_SPEF, FLAT_STAGE_SPEF).
# The worst path of each check follows the slack lines.
check-flat-timing:
	mkdir -p $(CHECKS_BUILD)/flat
	status=0; pids=; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    spef=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac).spef; \
	    TOP_NETLIST=$(TOP_FINAL_NETLIST) STAGE_NETLIST=$(STAGE_FINAL_NETLIST) \
	      TOP_SPEF=$(or $(FLAT_TOP_SPEF),$(TOP_PARASITICS)/$$spef) \
	      STAGE_SPEF=$(or $(FLAT_STAGE_SPEF),$(STAGE_PARASITICS)/$$spef) \
	      MODE_SDC=constraints/mau_top.$$mode.sdc MODE=$$mode CORNER=$$corner REPORT_DIR=$(CHECKS_BUILD)/flat \
	      $(CHECK_TIMER) -exit -no_splash -threads 1 scripts/flat_timing.tcl \
	      > $(CHECKS_BUILD)/flat/$$mode.$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^FLAT' $(CHECKS_BUILD)/flat/*.log | grep -v '^FLAT PATH'; \
	grep -h '^FLAT PATH' $(CHECKS_BUILD)/flat/*.log; \
	exit $$status

# ISSUE DECISION
# The top alone at the slow corner, with the stage as its timing view.
check-issue-timing:
	mkdir -p $(CHECKS_BUILD)/issue
	TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_SPEF=$(TOP_PARASITICS)/SS.spef \
	  STAGE_LEF=$(CHECK_STAGE_LEF) STAGE_LIB=$(CHECK_STAGE_LIB) MODE_SDC=constraints/mau_top.func.sdc CORNER=slow \
	  REPORT_DIR=$(CHECKS_BUILD)/issue $(CHECK_TIMER) -exit -no_splash -threads 4 scripts/issue_timing.tcl \
	  > $(CHECKS_BUILD)/issue/issue.log 2>&1; status=$$?; \
	  grep -E '^(MISS|flow|match|line|ISSUE)' $(CHECKS_BUILD)/issue/issue.log; exit $$status

# SCAN SHIFT
# The chains of each level traced against the layout's chain tables, then flushed in shift mode with cells
# modelled from the kit's Liberty.
SCAN_STAGE_HOLD := --hold scan_en=1 --hold core_rst_n=1 --hold freeze=0 --clock core_clk
SCAN_TOP_HOLD := --hold scan_en=1 --hold test_mode=1 --hold core_rst_n=1 --hold ring_rst_n=1 \
  --clock core_clk --clock ring_clk
SCAN_LIBRARIES = --library $(CHECK_CELL_MODELS) $(addprefix --library ,$(CHECK_MACRO_MODELS))

check-scan-stage: $(CHECK_CELL_MODELS)
	mkdir -p $(CHECKS_BUILD)/scan/mau_stage
	$(PYTHON) scripts/scan_flush.py --top mau_stage --netlist $(STAGE_FINAL_NETLIST) $(SCAN_LIBRARIES) \
	  $(SCAN_STAGE_HOLD) --chain-table $(STAGE_CHAIN_TABLE) \
	  --bench $(CHECKS_BUILD)/scan/mau_stage/bench.sv --report $(CHECKS_BUILD)/scan/mau_stage/chains.json
	$(CHECK_SIM) $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) $(STAGE_FINAL_NETLIST) \
	  $(CHECKS_BUILD)/scan/mau_stage/bench.sv --top scan_flush > $(CHECKS_BUILD)/scan/mau_stage/flush.log 2>&1; \
	  status=$$?; tail -n 12 $(CHECKS_BUILD)/scan/mau_stage/flush.log; exit $$status

check-scan-top: $(CHECK_CELL_MODELS)
	mkdir -p $(CHECKS_BUILD)/scan/mau_top
	$(PYTHON) scripts/scan_flush.py --top mau_top --netlist $(TOP_FINAL_NETLIST) --netlist $(STAGE_FINAL_NETLIST) \
	  $(SCAN_LIBRARIES) $(SCAN_TOP_HOLD) --chain-table $(TOP_CHAIN_TABLE) \
	  --block-chain-table mau_stage=$(STAGE_CHAIN_TABLE) \
	  --bench $(CHECKS_BUILD)/scan/mau_top/bench.sv --report $(CHECKS_BUILD)/scan/mau_top/chains.json
	$(CHECK_SIM) $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) $(TOP_FINAL_NETLIST) $(STAGE_FINAL_NETLIST) \
	  $(CHECKS_BUILD)/scan/mau_top/bench.sv --top scan_flush > $(CHECKS_BUILD)/scan/mau_top/flush.log 2>&1; \
	  status=$$?; tail -n 12 $(CHECKS_BUILD)/scan/mau_top/flush.log; exit $$status

# FOUR-STATE RESET
# The top's RTL, then the final netlists of both levels, from unknown registers through reset and a little
# traffic.
check-reset-x-rtl:
	mkdir -p $(CHECKS_BUILD)/reset_x
	$(CHECK_SIM) $(CHECK_MACRO_MODELS) $(TOP_RTL) scripts/reset_x_check.sv --top reset_x_check \
	  > $(CHECKS_BUILD)/reset_x/rtl.log 2>&1; status=$$?; tail -n 12 $(CHECKS_BUILD)/reset_x/rtl.log; exit $$status

check-reset-x-netlist: $(CHECK_CELL_MODELS)
	mkdir -p $(CHECKS_BUILD)/reset_x
	$(CHECK_SIM) $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) $(TOP_FINAL_NETLIST) $(STAGE_FINAL_NETLIST) \
	  scripts/reset_x_check.sv --top reset_x_check > $(CHECKS_BUILD)/reset_x/netlist.log 2>&1; status=$$?; \
	  tail -n 12 $(CHECKS_BUILD)/reset_x/netlist.log; exit $$status

.PHONY: check-flat-timing check-issue-timing check-scan-stage check-scan-top check-reset-x-rtl check-reset-x-netlist
