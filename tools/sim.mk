# SIMULATION
# The top-level testbench in Verilator (the sign-off bench's simulator) and in Poppy (four-state). sim runs
# every entry of the bench's plusargs in design.json, and sim-one and sim-poppy run TEST with SEED. sim-stage
# runs every entry of the stage's own testbench in designs/mau_stage.json. A run passes when its last line,
# apart from the simulator's own report lines starting with '- ', is BENCH PASS.

VERILATOR ?= verilator
POPPY ?= poppy
SIM_THREADS ?= 4
TEST ?= workload
SEED ?= 1
CORE_PERIOD_NS ?= 0.943

SIM_BUILD := build/sim
SIM_FILES := $(shell cat tb/files.f)
SIM_BINARY := $(SIM_BUILD)/verilator/mau_top_tb
BENCH_PLUSARGS := $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'
bench_verdict = grep -v '^- ' $(1) | tail -n 1

$(SIM_BINARY): tb/files.f $(SIM_FILES)
	mkdir -p $(SIM_BUILD)
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module mau_top_tb -j $(SIM_THREADS) \
	  -f tb/files.f --Mdir $(@D) -o $(@F) > $(SIM_BUILD)/verilator.log 2>&1 \
	  || { tail -30 $(SIM_BUILD)/verilator.log; exit 1; }

sim: $(SIM_BINARY)
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',='); \
	  $(SIM_BINARY) $$plusargs +period_ns=$(CORE_PERIOD_NS) > $(SIM_BUILD)/$$name.log 2>&1; \
	  verdict=$$($(call bench_verdict,$(SIM_BUILD)/$$name.log)); \
	  echo "$$plusargs: $$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done < <($(BENCH_PLUSARGS)); \
	exit $$failed

sim-one: $(SIM_BINARY)
	set -o pipefail; $(SIM_BINARY) +test=$(TEST) +seed=$(SEED) +period_ns=$(CORE_PERIOD_NS) | tee $(SIM_BUILD)/$(TEST).log
	@[ "$$($(call bench_verdict,$(SIM_BUILD)/$(TEST).log))" = "BENCH PASS" ]

sim-poppy: tb/files.f $(SIM_FILES)
	mkdir -p $(SIM_BUILD)/poppy
	set -o pipefail; $(POPPY) sim -f tb/files.f --top mau_top_tb --seed $(SEED) --timescale 1ns/1ps \
	  --cache $(SIM_BUILD)/poppy --threads $(SIM_THREADS) +test=$(TEST) +seed=$(SEED) +period_ns=$(CORE_PERIOD_NS) \
	  | tee $(SIM_BUILD)/poppy/$(TEST).log
	@[ "$$($(call bench_verdict,$(SIM_BUILD)/poppy/$(TEST).log))" = "BENCH PASS" ]

# STAGE TESTBENCH
STAGE_DESIGN := designs/mau_stage.json
STAGE_SIM_BUILD := build/sim_stage
STAGE_SIM_BINARY := $(STAGE_SIM_BUILD)/verilator/mau_stage_tb
STAGE_SIM_FILES := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(STAGE_DESIGN)")); \
  print(" ".join(d["files"] + ["model/macros/" + m + ".v" for m in d["macros"]] + d["bench"]["files"]))')
STAGE_PLUSARGS := $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(STAGE_DESIGN)"))["bench"]["plusargs"]))'

$(STAGE_SIM_BINARY): $(STAGE_DESIGN) $(STAGE_SIM_FILES)
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module mau_stage_tb -j $(SIM_THREADS) \
	  $(STAGE_SIM_FILES) --Mdir $(@D) -o $(@F) > $(STAGE_SIM_BUILD)/verilator.log 2>&1 \
	  || { tail -30 $(STAGE_SIM_BUILD)/verilator.log; exit 1; }

sim-stage: $(STAGE_SIM_BINARY)
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',='); \
	  $(STAGE_SIM_BINARY) $$plusargs +period_ns=$(CORE_PERIOD_NS) > $(STAGE_SIM_BUILD)/$$name.log 2>&1; \
	  verdict=$$($(call bench_verdict,$(STAGE_SIM_BUILD)/$$name.log)); \
	  echo "$$plusargs: $$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done < <($(STAGE_PLUSARGS)); \
	exit $$failed

.PHONY: sim sim-one sim-poppy sim-stage

# RESET CROSSING BENCH
# tb/mau_reset_crossing_tb.sv in Poppy (four-state), on rtl/, where it must pass, and on the frozen RTL from
# the history, where it must report the crossing fault of design review R28, so sim-crossing-frozen fails if
# that run passes.
CROSSING_BENCH := tb/mau_reset_crossing_tb.sv
CROSSING_MACROS := $(filter model/macros/%,$(SIM_FILES))
CROSSING_RTL_FILES := $(filter rtl/%,$(SIM_FILES))
CROSSING_BUILD := $(SIM_BUILD)/crossing

# $(call crossing_run,NAME,RTL FILES)
define crossing_run
mkdir -p $(CROSSING_BUILD)
$(POPPY) sim $(2) $(CROSSING_MACROS) $(CROSSING_BENCH) --top mau_reset_crossing_tb --timescale 1ns/1ps \
  --cache $(CROSSING_BUILD)/$(1).cache --threads $(SIM_THREADS) +period_ns=$(CORE_PERIOD_NS) \
  > $(CROSSING_BUILD)/$(1).log 2>&1 || { tail -20 $(CROSSING_BUILD)/$(1).log; exit 1; }
grep -E '^(ERROR|scenarios|requests)' $(CROSSING_BUILD)/$(1).log | head -14
endef

sim-crossing: $(CROSSING_RTL_FILES) $(CROSSING_BENCH)
	$(call crossing_run,rtl,$(CROSSING_RTL_FILES))
	[ "$$($(call bench_verdict,$(CROSSING_BUILD)/rtl.log))" = "BENCH PASS" ]

sim-crossing-frozen: $(FROZEN_RTL_DIR)/extracted $(CROSSING_BENCH)
	$(call crossing_run,frozen,$(call frozen_files,$(CROSSING_RTL_FILES)))
	[ "$$($(call bench_verdict,$(CROSSING_BUILD)/frozen.log))" = "BENCH FAIL" ]

.PHONY: sim-crossing sim-crossing-frozen
