# ECO SYNTHESIS
# The partition's patched RTL, synthesized as the base revision and following the base build's choices
# (synthesize -like), so that the two netlists differ only around the change. Its netlist is the ECO
# revision's reference for the layout patch and for sign-off.
ECO_BUILD ?= build/eco
ECO_PART_FILES = $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(PART_FILES))

$(SYN_DIR)/nds_part_eco/synth.v: tools/synth.tcl tools/gate_test_pin.py constraints/nds_part_func.sdc designs/nds_part.json \
  $(ECO_BUILD)/rtl.patched $(SYN_DIR)/nds_part/synth.v
	mkdir -p $(@D)
	SYNTH_LIKE=$(SYN_DIR)/nds_part/choices.txt TMPDIR=/tmp $(GATESYN) --run-record $(@D)/run.json tools/synth.tcl nds_part \
	  constraints/nds_part_func.sdc $(@D) $(SYNTH_THREADS) rst_n - $(ECO_PART_FILES) > $(@D)/synth.log 2>&1 \
	  || (tail -n 30 $(@D)/synth.log; exit 1)
	grep "FLOW-063" $(@D)/synth.log
	$(PYTHON) tools/gate_test_pin.py $(@D)/gates.v $@
	grep -E "FLOW-040|FLOW-042|FLOW-046|SDC-" $(@D)/synth.log || true

.PHONY: synth-part-eco

synth-part-eco: $(SYN_DIR)/nds_part_eco/synth.v

# ECO EQUIVALENCE
# The ECO revision's routed netlist against the reference of the patched RTL, as the base's equiv-part does.
# The layout side adds the netlist as a prerequisite.
EQUIV_PART_ECO_NETLIST ?= $(FLOW_OUT)/nds_part_eco/final.v
ECO_EQUIV = $(SYN_DIR)/nds_part_eco/equiv

.PHONY: equiv-part-eco

equiv-part-eco: $(SYN_DIR)/nds_part_eco/synth.v
	rm -rf $(ECO_EQUIV)
	mkdir -p $(ECO_EQUIV)/in
	$(GATESYN) ref --top nds_part $(addprefix --lib ,$(PART_LIBS)) --remove-port scan_out \
	  --findings $(ECO_EQUIV)/in/findings.txt -o $(ECO_EQUIV)/in/ref.v $(ECO_PART_FILES) > $(ECO_EQUIV)/ref.log 2>&1
	$(PYTHON) tools/equiv_job.py --top nds_part --netlist $(EQUIV_PART_ECO_NETLIST) --hints $(SYN_DIR)/nds_part_eco/hints \
	  --drop-output scan_out --folder $(ECO_EQUIV) --threads $(SYNTH_THREADS) $(PART_LIBS)
	cd $(realpath $(SYN_DIR))/nds_part_eco/equiv && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || (grep -i verdict run.log; exit 1)
	grep -i -o "verdict: [A-Z ]*" $(ECO_EQUIV)/run.log

# FOUR-STATE CHECK, ECO REVISION
# The base's xcheck on the patched RTL.
ECO_RTL_FILES = $(call design_field,designs/nds_top_eco.json,files)

.PHONY: xcheck-eco

xcheck-eco: $(ECO_BUILD)/rtl.patched
	mkdir -p build/xcheck_eco
	$(POPPY) sim $(ECO_RTL_FILES) $(MACRO_MODELS) tb/nds_xcheck_tb.sv --top nds_xcheck_tb --seed 1 > build/xcheck_eco/run.log 2>&1 \
	  || (tail -n 20 build/xcheck_eco/run.log; exit 1)
	grep "XCHECK PASS" build/xcheck_eco/run.log
