# PLACE AND ROUTE
# The layout scripts take OpenROAD's commands; this runs them in the router in use.
PNR = laypnr
# Settings that only this router takes, sourced at the start of every layout stage and of the ECO
FLOW_HOOKS = tools/router_parts.tcl

# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_THREADS ?= 4

# Sources of each level, from its design file. The top leaves the partition as an instance.
PART_FILES = $(call design_field,designs/nds_part.json,files)
TOP_FILES = $(call design_field,design.json,files)

$(SYN_DIR)/nds_part/synth.v: tools/synth.tcl tools/gate_test_pin.py constraints/nds_part_func.sdc designs/nds_part.json $(PART_FILES)
	mkdir -p $(@D)
	TMPDIR=/tmp $(GATESYN) --run-record $(@D)/run.json tools/synth.tcl nds_part constraints/nds_part_func.sdc \
	  $(@D) $(SYNTH_THREADS) rst_n - $(PART_FILES) > $(@D)/synth.log 2>&1 || (tail -n 30 $(@D)/synth.log; exit 1)
	$(PYTHON) tools/gate_test_pin.py $(@D)/gates.v $@
	grep -E "FLOW-040|FLOW-042|FLOW-046|SDC-" $(@D)/synth.log || true

$(SYN_DIR)/nds_top/synth.v: tools/synth.tcl tools/gate_test_pin.py constraints/nds_top_func.sdc design.json $(TOP_FILES)
	mkdir -p $(@D)
	TMPDIR=/tmp $(GATESYN) --run-record $(@D)/run.json tools/synth.tcl nds_top constraints/nds_top_func.sdc \
	  $(@D) $(SYNTH_THREADS) rst_n,rst_lite_n nds_part $(TOP_FILES) > $(@D)/synth.log 2>&1 || (tail -n 30 $(@D)/synth.log; exit 1)
	$(PYTHON) tools/gate_test_pin.py $(@D)/gates.v $@
	grep -E "FLOW-040|FLOW-042|FLOW-046|SDC-" $(@D)/synth.log || true

# Builds that keep the modules, for path reports by unit.
synth-paths: $(SYN_DIR)/nds_part/synth.v $(SYN_DIR)/nds_top/synth.v
	mkdir -p $(SYN_DIR)/nds_part/by_unit $(SYN_DIR)/nds_top/by_unit
	SYNTH_REPORT_BUILD=1 TMPDIR=/tmp $(GATESYN) tools/synth.tcl nds_part constraints/nds_part_func.sdc \
	  $(SYN_DIR)/nds_part/by_unit $(SYNTH_THREADS) rst_n - $(PART_FILES) > $(SYN_DIR)/nds_part/by_unit/synth.log 2>&1
	SYNTH_REPORT_BUILD=1 TMPDIR=/tmp $(GATESYN) tools/synth.tcl nds_top constraints/nds_top_func.sdc \
	  $(SYN_DIR)/nds_top/by_unit $(SYNTH_THREADS) rst_n,rst_lite_n nds_part $(TOP_FILES) > $(SYN_DIR)/nds_top/by_unit/synth.log 2>&1

# EQUIVALENCE
# Each level's netlist against the reference of its RTL, with scan_en held at 0 and the scan outputs taken
# off both sides, since the chains are stitched after synthesis. The layout flow may point
# EQUIV_PART_NETLIST and EQUIV_TOP_NETLIST at its own last netlist.
EQCHECK ?= eqcheck
EQUIV_PART_NETLIST ?= $(SYN_DIR)/nds_part/synth.v
EQUIV_TOP_NETLIST ?= $(SYN_DIR)/nds_top/synth.v
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
PART_LIBS = $(CELL_LIBS) $(ASAP7_LIB_DIR)/fakeram7_64x256.lib $(ASAP7_LIB_DIR)/fakeram7_64x21.lib
TOP_LIBS = $(CELL_LIBS) $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram7_256x32.lib

# equiv_level: level, netlist, libraries, black boxes, sources
define equiv_level
	rm -rf $(SYN_DIR)/$(1)/equiv
	mkdir -p $(SYN_DIR)/$(1)/equiv/in
	$(GATESYN) ref --top $(1) $(addprefix --blackbox ,$(4)) $(addprefix --lib ,$(3)) --remove-port scan_out \
	  --findings $(SYN_DIR)/$(1)/equiv/in/findings.txt -o $(SYN_DIR)/$(1)/equiv/in/ref.v $(5) > $(SYN_DIR)/$(1)/equiv/ref.log 2>&1
	$(PYTHON) tools/equiv_job.py --top $(1) --netlist $(2) --hints $(SYN_DIR)/$(1)/hints --drop-output scan_out \
	  --folder $(SYN_DIR)/$(1)/equiv --threads $(SYNTH_THREADS) $(3)
	cd $(realpath $(SYN_DIR))/$(1)/equiv && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || (grep -i verdict run.log; exit 1)
	grep -i -o "verdict: [A-Z ]*" $(SYN_DIR)/$(1)/equiv/run.log
endef

equiv-part: $(EQUIV_PART_NETLIST)
	$(call equiv_level,nds_part,$(EQUIV_PART_NETLIST),$(PART_LIBS),,$(PART_FILES))

equiv-top: $(EQUIV_TOP_NETLIST)
	$(call equiv_level,nds_top,$(EQUIV_TOP_NETLIST),$(TOP_LIBS),nds_part,$(TOP_FILES))

# RTL LINT
synth-lint:
	$(GATESYN) lint --rules chip --top nds_top $(TOP_FILES) $(addprefix --ours ,$(MACRO_MODELS))

.PHONY: synth-lint synth-paths equiv-part equiv-top

# FOUR-STATE CHECK
# No control output of nds_top may be unknown after reset, in the four-state simulator.
POPPY ?= poppy

xcheck:
	mkdir -p build/xcheck
	$(POPPY) sim $(RTL_FILES) $(MACRO_MODELS) tb/nds_xcheck_tb.sv --top nds_xcheck_tb --seed 1 > build/xcheck/run.log 2>&1 \
	  || (tail -n 20 build/xcheck/run.log; exit 1)
	grep "XCHECK PASS" build/xcheck/run.log

.PHONY: xcheck

include tools/eco.mk
