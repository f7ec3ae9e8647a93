PYTHON ?= python3
SYN_DIR ?= build/syn
BENCH_DIR ?= build/bench
SIGNOFF_DIR ?= build/signoff
SIGNOFF_JOBS ?= 4

design_field = $(shell $(PYTHON) -c 'import functools, json, sys; value = functools.reduce(dict.get, sys.argv[2:], json.load(open(sys.argv[1]))); print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2))

RTL_FILES = $(call design_field,design.json,files)
MACRO_MODELS = $(wildcard tb/macros/*.sv)
BENCH_TOP = $(call design_field,design.json,bench top)
BENCH_FILES = $(call design_field,design.json,bench files)
BENCH_PERIOD_NS = 0.943

# Netlists that the early sign-off reads. The layout flow may point these at its placed DEF.
EARLY_PART ?= $(SYN_DIR)/nds_part/synth.v
EARLY_TOP ?= $(SYN_DIR)/nds_top/synth.v

# Targets that the layout flow adds to CI.
FLOW_CI ?=

include tools/tools.mk
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif

.PHONY: all rtl lint synth synth-part synth-top slvt equiv model sim sim-idle signoff-ci signoff-ci-part signoff-ci-top signoff-early signoff-early-part signoff-early-top signoff signoff-base signoff-eco signoff-part signoff-top signoff-part-eco signoff-top-eco ci model-test flow-place-part equiv-place scan-sim scan-sim-eco flat-timing flat-func flat-shift flat-eco-func flat-eco-shift targets targets-eco

all: synth

# RTL
rtl: lint

lint: synth-lint
	verilator --lint-only --top-module nds_top $(RTL_FILES) $(MACRO_MODELS)

# SYNTHESIS
synth: synth-part synth-top slvt

synth-part: $(SYN_DIR)/nds_part/synth.v

synth-top: $(SYN_DIR)/nds_top/synth.v

slvt: $(SYN_DIR)/nds_part/synth.v $(SYN_DIR)/nds_top/synth.v
	$(PYTHON) scripts/slvt_share.py $(SYN_DIR)/nds_part/synth.v
	$(PYTHON) scripts/slvt_share.py $(SYN_DIR)/nds_top/synth.v

# EQUIVALENCE
equiv: equiv-part equiv-top

# PROTOCOL MODELS
model:
	$(MAKE) -C model/murphi

# TESTBENCH
# Builds the bench and runs one of its runs (make sim RUN="+test=merge"). The run fails on a non-zero exit
# status, which the bench gives after BENCH FAIL, or when its last line is not BENCH PASS. SIM_CHECKS are checks
# bound to modules inside the design, which sign-off's bench may not use, so only this target runs them.
RUN ?= +test=workload
SIM_CHECKS ?= tb/nds_tb_idle.sv

sim:
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/obj_dir -o bench $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) $(SIM_CHECKS) \
	  > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -n 30 $(BENCH_DIR)/build.log; exit 1)
	$(BENCH_DIR)/obj_dir/bench $(RUN) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/run.log 2>&1; status=$$?; \
	  cat $(BENCH_DIR)/run.log; test $$status -eq 0 && grep -v '^- ' $(BENCH_DIR)/run.log | tail -n 1 | grep -qx 'BENCH PASS'

# IDLE CHECK
# The invalidate run with the idle check bound into each partition. It fails when the check was not bound or
# saw no idle edge.
sim-idle:
	$(MAKE) --no-print-directory sim RUN=+test=invalidate BENCH_DIR=$(BENCH_DIR)/idle
	grep -Eq '^IDLE 4 partitions: [1-9][0-9]* idle edges checked' $(BENCH_DIR)/idle/run.log

# SIGN-OFF
# The top's bench holds all four partitions, so its mutants cover the partition's RTL too. The two levels' runs
# share nothing, so each pair runs side by side.
signoff-ci:
	$(MAKE) --no-print-directory -k -j 2 -O signoff-ci-part signoff-ci-top

signoff-ci-part:
	signoff run signoff/nds_part.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out $(SIGNOFF_DIR)/nds_part.ci

signoff-ci-top:
	signoff run signoff/nds_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/nds_top.ci

signoff-early: $(EARLY_PART) $(EARLY_TOP)
	$(MAKE) --no-print-directory -k -j 2 -O signoff-early-part signoff-early-top

signoff-early-part: $(EARLY_PART)
	signoff run signoff/nds_part.toml -j $(SIGNOFF_JOBS) --early $(EARLY_PART) --out $(SIGNOFF_DIR)/nds_part.early

signoff-early-top: $(EARLY_TOP)
	signoff run signoff/nds_top.toml -j $(SIGNOFF_JOBS) --early $(EARLY_TOP) --out $(SIGNOFF_DIR)/nds_top.early

# Both revisions of both levels from their netlists to GDS and hand-off views, the whole sign-off of each level
# in sign-off's own folders (a top's run looks for its partition's there, so each revision's partition goes
# first), then the proof of the ECO netlist against the patched RTL, the project's own checks on both revisions
# and the hand-off folder. The two revisions' sign-off runs go side by side, and so do the own checks, which
# depend on none but the layouts and sign-off runs. With -k every step runs after a failure. It runs outside CI.
# The first run after a change that moves the main figures renews them (make signoff SIGNOFF_FLAGS=--record),
# and runs/signoff.csv is then committed.
SIGNOFF_FLAGS ?=
OWN_CHECKS = equiv-part-eco scan-sim scan-sim-eco xcheck xcheck-eco targets targets-eco
CHECK_JOBS ?= 6

signoff: flow-part flow-top eco
	$(MAKE) --no-print-directory -k -j 2 signoff-base signoff-eco
	$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) -O $(OWN_CHECKS) handoff

signoff-base:
	$(MAKE) --no-print-directory -k signoff-part signoff-top

# The ECO revision's sign-off reads the patched copies of the RTL and the bench.
signoff-eco: eco-rtl
	$(MAKE) --no-print-directory -k signoff-part-eco signoff-top-eco

signoff-part:
	signoff run signoff/nds_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/nds_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-part-eco:
	signoff run signoff/nds_part_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-eco:
	signoff run signoff/nds_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# SCAN SHIFT
# Shifts a random stream through every chain of each routed level and checks each chain's length and polarity.
scan-sim:
	$(PYTHON) scripts/scan_shift_sim.py --level nds_part --threads 2
	$(PYTHON) scripts/scan_shift_sim.py --level nds_top --threads 2

# The ECO revision: its partition alone, and inside the top. The ECO's flops take spare flops' places on the
# chains, so every chain keeps its length.
ECO_PART_NETLIST = $(FLOW_OUT)/nds_part_eco/final.v

scan-sim-eco:
	$(PYTHON) scripts/scan_shift_sim.py --level nds_part --netlist $(ECO_PART_NETLIST) --tag _eco --threads 2
	$(PYTHON) scripts/scan_shift_sim.py --level nds_top --part-netlist $(ECO_PART_NETLIST) --tag _eco --threads 2

# FLAT TIMING AND TARGETS
# Flat timing of both routed levels with sign-off's parasitics, and the targets that sign-off does not measure.
TARGETS_DIR ?= build/targets

flat-timing: flat-func flat-shift

flat-func:
	mkdir -p $(TARGETS_DIR)
	FLAT_OUT=$(TARGETS_DIR) FLOW_OUT=$(FLOW_OUT) sta -no_init -exit scripts/flat_timing.tcl

flat-shift:
	mkdir -p $(TARGETS_DIR)/shift
	FLAT_OUT=$(TARGETS_DIR)/shift FLAT_SDC=constraints/nds_top_shift.sdc FLOW_OUT=$(FLOW_OUT) sta -no_init -exit scripts/flat_timing.tcl

targets: flat-timing
	$(PYTHON) scripts/check_targets.py --flat-dir $(TARGETS_DIR) --flow $(FLOW_OUT) --syn $(SYN_DIR)

# The same on the ECO revision: its partition's layout and both levels' ECO sign-off runs.
ECO_TARGETS_DIR ?= build/targets_eco
ECO_FLAT = FLAT_PART=nds_part_eco FLAT_PART_RUN=nds_part_eco FLAT_TOP_RUN=nds_top_eco FLOW_OUT=$(FLOW_OUT)

targets-eco: flat-eco-func flat-eco-shift
	$(PYTHON) scripts/check_targets.py --flat-dir $(ECO_TARGETS_DIR) --flow $(FLOW_OUT) --syn $(SYN_DIR) \
	  --part-layout nds_part_eco --part-run nds_part_eco --top-run nds_top_eco

flat-eco-func:
	mkdir -p $(ECO_TARGETS_DIR)
	FLAT_OUT=$(ECO_TARGETS_DIR) $(ECO_FLAT) sta -no_init -exit scripts/flat_timing.tcl

flat-eco-shift:
	mkdir -p $(ECO_TARGETS_DIR)/shift
	FLAT_OUT=$(ECO_TARGETS_DIR)/shift FLAT_SDC=constraints/nds_top_shift.sdc $(ECO_FLAT) sta -no_init -exit scripts/flat_timing.tcl

# TOP PICTURE
# The routed top with its signal wires, for the specification's floorplan.
doc/images/nds_top_routed.png: $(FLOW_OUT)/nds_top/final.def flow/common/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FLOW_BLOCK=nds_top FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_RESOLUTION=0.5 FLOW_WIRES=1 \
	  openroad -no_splash -exit flow/common/picture.tcl > $(FLOW_OUT)/nds_top/doc_picture.log 2>&1

# README PICTURE
# The routed partition with its signal wires, small enough for the README.
doc/images/nds_part_routed.png: $(FLOW_OUT)/nds_part/final.def flow/common/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FLOW_BLOCK=nds_part FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_RESOLUTION=0.35 FLOW_WIRES=1 \
	  openroad -no_splash -exit flow/common/picture.tcl > $(FLOW_OUT)/nds_part/readme_picture.log 2>&1

# CONTINUOUS INTEGRATION
# The README's test command. Each step is a target of its own; the runner keeps going after a failure.
CI_STEPS = model-test signoff-ci sim-idle synth flow-place-part $(FLOW_CI) equiv-place signoff-early

ci:
	scripts/ci.sh $(CI_STEPS)

model-test:
	$(PYTHON) model/test_nds_format.py
	cd model && $(PYTHON) -m unittest test_nds_cache

# The partition through global placement, and its placed netlist against the RTL.
flow-place-part: $(FLOW_OUT)/nds_part/place.def

equiv-place: $(FLOW_OUT)/nds_part/place.def
	$(MAKE) --no-print-directory equiv-part EQUIV_PART_NETLIST=$(FLOW_OUT)/nds_part/place.v
