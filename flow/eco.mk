# ECO REVISION
# The revised arbiter rule is a patch on a copy of the frozen RTL and bench. Patches apply in name order.
ECO_RTL_PATCHES = $(sort $(wildcard eco/rtl/*.patch))
ECO_TB_PATCHES = $(sort $(wildcard eco/tb/*.patch))

.PHONY: eco-rtl

eco-rtl: $(ECO_BUILD)/rtl.patched $(ECO_BUILD)/tb.patched

$(ECO_BUILD)/rtl.patched: $(wildcard rtl/*.sv) $(ECO_RTL_PATCHES)
	rm -rf $(ECO_BUILD)/rtl $@
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	for patch in $(abspath $(ECO_RTL_PATCHES)); do patch -s -d $(ECO_BUILD) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# The bench is copied even without a patch of its own, so that the ECO design files always name the copy.
$(ECO_BUILD)/tb.patched: $(wildcard tb/*.sv tb/macros/*.sv) $(ECO_TB_PATCHES)
	rm -rf $(ECO_BUILD)/tb $@
	mkdir -p $(ECO_BUILD)
	cp -r tb $(ECO_BUILD)/tb
	for patch in $(abspath $(ECO_TB_PATCHES)); do patch -s -d $(ECO_BUILD) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# ECO LAYOUT
# The partition's patch is found from the base's routed netlist and the patched RTL's netlist, and is laid
# into a copy of the base's routed database. As in the base flow, the stamp holds the hash of the inputs.
ECO_PART = $(FLOW_OUT)/nds_part_eco
ECO_TOP = $(FLOW_OUT)/nds_top_eco
ECO_PART_LEF = $(ECO_PART)/nds_part.lef
ECO_PART_VIEWS = $(foreach corner,slow typical fast,$(ECO_PART)/nds_part_$(corner).lib)
ECO_PATCH_OPTIONS = --hold scan_en=0 --ignore "port scan_out*" --ignore "register spare_*" --spare "spare_*" \
  --near "u_bank_arb.*"

.PHONY: eco eco-part eco-top

eco: eco-part eco-top

eco-part: $(ECO_PART)/final.gds $(ECO_PART_LEF) $(ECO_PART_VIEWS)

eco-top: $(ECO_TOP)/final.gds

$(ECO_PART)/eco.stamp: FORCE $(FLOW_OUT)/nds_part/final.stamp | $(SYN_DIR)/nds_part_eco/synth.v
	@mkdir -p $(@D)
	@cat $(FLOW_OUT)/nds_part/final.stamp $(SYN_DIR)/nds_part_eco/synth.v eco/cone_patch.py flow/nds_part/eco.tcl flow/nds_part/grant_logic.tcl \
	  $(FLOW_COMMON) flow/nds_part/setup.tcl flow/common/report_final.tcl $(PART_SDC) | sha256sum > $@.new
	@echo "$(PNR) $(PNR_THREADS)" | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi

$(ECO_PART)/final.odb: $(ECO_PART)/eco.stamp | $(FLOW_OUT)/nds_part/final.odb $(FLOW_OUT)/nds_part/final.def
	$(PYTHON) eco/cone_patch.py --old $(FLOW_OUT)/nds_part/final.v --def $(FLOW_OUT)/nds_part/final.def \
	  --new $(SYN_DIR)/nds_part_eco/synth.v --out $(ECO_PART)/patch.tcl --report $(ECO_PART)/patch.rpt \
	  $(ECO_PATCH_OPTIONS) $(PART_LIBS) > $(ECO_PART)/patch.log 2>&1 || (tail -n 20 $(ECO_PART)/patch.log; exit 1)
	FLOW_BLOCK=nds_part FLOW_BASE=$(FLOW_OUT)/nds_part FLOW_OUT=$(ECO_PART) FLOW_PATCH=$(ECO_PART)/patch.tcl \
	FLOW_SDC=$(PART_SDC) FLOW_HOOKS=$(FLOW_HOOKS) $(PNR) -threads $(PNR_THREADS) -no_splash -exit flow/nds_part/eco.tcl \
	  > $(ECO_PART)/eco.log 2>&1 || (tail -n 20 $(ECO_PART)/eco.log; exit 1)
	grep -E "^(ECO cells|FINAL)" $(ECO_PART)/eco.log

$(ECO_PART)/final.def $(ECO_PART)/final.v $(ECO_PART)/final.spef: $(ECO_PART)/final.odb ;

$(ECO_PART)/final.gds: $(ECO_PART)/eco.stamp flow/common/gds.py | $(ECO_PART)/final.def
	klayout -zz -r flow/common/gds.py -rd design_def=$(ECO_PART)/final.def \
	  -rd lefs="$(CELL_LEFS) $(PART_MACRO_LEFS)" -rd cells="$(CELL_GDS)" -rd tech=$(ASAP7)/KLayout/asap7.lyt \
	  -rd top=nds_part -rd empty="fakeram.*" -rd out=$@ > $(ECO_PART)/gds.log 2>&1 \
	  || (tail -n 20 $(ECO_PART)/gds.log; exit 1)

# ECO PARTITION VIEWS
# Written as the base's, each in a session of its own.
$(ECO_PART)/views.stamp: FORCE $(ECO_PART)/eco.stamp
	@cat $(ECO_PART)/eco.stamp flow/common/abstract.tcl flow/common/timing_view.tcl $(PART_SDC) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi

$(ECO_PART_LEF): $(ECO_PART)/views.stamp | $(ECO_PART)/final.odb
	FLOW_BLOCK=nds_part FLOW_OUT=$(ECO_PART) $(PNR) -threads $(PNR_THREADS) -no_splash -exit \
	  flow/common/abstract.tcl > $(ECO_PART)/abstract.log 2>&1 || (tail -n 20 $(ECO_PART)/abstract.log; exit 1)

$(ECO_PART)/nds_part_%.lib: $(ECO_PART)/views.stamp | $(ECO_PART)/final.odb
	FLOW_BLOCK=nds_part FLOW_OUT=$(ECO_PART) FLOW_CORNER=$* FLOW_SDC=$(PART_SDC) $(PNR) -threads $(PNR_THREADS) \
	  -no_splash -exit flow/common/timing_view.tcl > $(ECO_PART)/view_$*.log 2>&1 \
	  || (tail -n 20 $(ECO_PART)/view_$*.log; exit 1)

# ECO TOP
# The top's own cells and wires are those of the base; only the partitions' layout changes, so the top's GDS
# is streamed again from the base's routed DEF with the ECO partition's GDS and abstract.
ECO_TOP_MACRO_LEFS = $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram7_256x32.lef $(abspath $(ECO_PART_LEF))

$(ECO_TOP)/final.gds: $(FLOW_OUT)/nds_top/final.stamp flow/common/gds.py $(ECO_PART)/final.gds $(ECO_PART_LEF) \
  | $(FLOW_OUT)/nds_top/final.def
	@mkdir -p $(@D)
	klayout -zz -r flow/common/gds.py -rd design_def=$(FLOW_OUT)/nds_top/final.def \
	  -rd lefs="$(CELL_LEFS) $(ECO_TOP_MACRO_LEFS)" -rd cells="$(CELL_GDS) $(ECO_PART)/final.gds" \
	  -rd tech=$(ASAP7)/KLayout/asap7.lyt -rd top=nds_top -rd empty="fakeram.*" -rd out=$@ \
	  > $(ECO_TOP)/gds.log 2>&1 || (tail -n 20 $(ECO_TOP)/gds.log; exit 1)

# The equivalence check of the ECO netlist is a rule of the tools' include.
equiv-part-eco: $(ECO_PART)/final.odb
