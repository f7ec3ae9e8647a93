# LAYOUT FLOW
# Each stage reads the previous stage's database and writes its own, with a DEF beside it for the open tools.
# A stage reruns when the hash of its inputs changes, never because a file's date moved.
PNR ?= openroad
PNR_THREADS ?= 8
FLOW_HOOKS ?=
FLOW_OUT ?= build/flow
PICTURE_RESOLUTION ?= 0.15

PART_NETLIST ?= $(SYN_DIR)/nds_part/synth.v
PART_SDC ?= constraints/nds_part_func.sdc
TOP_NETLIST ?= $(SYN_DIR)/nds_top/synth.v
TOP_SDC ?= constraints/nds_top_func.sdc
PART_LEF = $(FLOW_OUT)/nds_part/nds_part.lef

FLOW_COMMON = flow/common/stage.tcl flow/common/platform.tcl flow/common/macros.tcl $(wildcard $(FLOW_HOOKS))

EARLY_PART = $(FLOW_OUT)/nds_part/place.def
FLOW_CI += flow-check

.PHONY: flow flow-part flow-top flow-check flow-check-top flow-pictures FORCE
FORCE:

flow: flow-part flow-top

flow-part: $(FLOW_OUT)/nds_part/place.odb $(PART_LEF)

flow-top: $(FLOW_OUT)/nds_top/place.odb $(FLOW_OUT)/nds_top/place.png

# STAGE RULES
# flow_stage block, stage, previous stage, extra inputs, netlist, SDC
# The stamp holds the hash of the stage's scripts and inputs, and of the previous stage's stamp, and is
# rewritten only when that hash changes; the database depends on the stamp alone.
define flow_stage
$(FLOW_OUT)/$(1)/$(2).stamp: FORCE $(if $(3),$(FLOW_OUT)/$(1)/$(3).stamp) | $(5) $(4)
	@mkdir -p $$(@D)
	@cat $(if $(3),$(FLOW_OUT)/$(1)/$(3).stamp,$(5)) $(FLOW_COMMON) flow/$(1)/setup.tcl $(6) \
	  $(wildcard flow/$(1)/$(2).tcl flow/common/$(2).tcl flow/common/report_$(2).tcl) $(4) \
	  | sha256sum > $$@.new
	@echo "$(PNR) $(PNR_THREADS)" | sha256sum >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$@ changed"; fi

$(FLOW_OUT)/$(1)/$(2).odb: $(FLOW_OUT)/$(1)/$(2).stamp | $(if $(3),$(FLOW_OUT)/$(1)/$(3).odb)
	FLOW_BLOCK=$(1) FLOW_STAGE=$(2) FLOW_OUT=$(FLOW_OUT)/$(1) FLOW_NETLIST=$(5) FLOW_SDC=$(6) \
	FLOW_HOOKS=$(FLOW_HOOKS) $(PNR) -threads $(PNR_THREADS) -no_splash -exit flow/common/stage.tcl \
	  > $(FLOW_OUT)/$(1)/$(2).log 2>&1 || (tail -n 20 $(FLOW_OUT)/$(1)/$(2).log; exit 1)

$(FLOW_OUT)/$(1)/$(2).def: $(FLOW_OUT)/$(1)/$(2).odb ;
endef

PART_PLACE = flow/nds_part/spares.tcl flow/common/stitch.tcl
$(eval $(call flow_stage,nds_part,floorplan,,,$(PART_NETLIST),$(PART_SDC)))
$(eval $(call flow_stage,nds_part,pdn,floorplan,flow/common/supply_pins.tcl,$(PART_NETLIST),$(PART_SDC)))
$(eval $(call flow_stage,nds_part,scan,pdn,,$(PART_NETLIST),$(PART_SDC)))
$(eval $(call flow_stage,nds_part,place,scan,$(PART_PLACE),$(PART_NETLIST),$(PART_SDC)))

TOP_PLACE = flow/nds_top/texture.tcl flow/common/stitch.tcl
$(eval $(call flow_stage,nds_top,floorplan,,$(PART_LEF),$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call flow_stage,nds_top,pdn,floorplan,flow/common/supply_pins.tcl,$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call flow_stage,nds_top,scan,pdn,,$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call flow_stage,nds_top,place,scan,$(TOP_PLACE),$(TOP_NETLIST),$(TOP_SDC)))

# PARTITION ABSTRACT
$(FLOW_OUT)/nds_part/abstract.stamp: FORCE $(FLOW_OUT)/nds_part/place.stamp
	@cat $(FLOW_OUT)/nds_part/place.stamp flow/common/abstract.tcl | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi

$(PART_LEF): $(FLOW_OUT)/nds_part/abstract.stamp | $(FLOW_OUT)/nds_part/place.odb
	FLOW_BLOCK=nds_part FLOW_OUT=$(FLOW_OUT)/nds_part $(PNR) -threads $(PNR_THREADS) -no_splash -exit \
	  flow/common/abstract.tcl > $(FLOW_OUT)/nds_part/abstract.log 2>&1 || (tail -n 20 $(FLOW_OUT)/nds_part/abstract.log; exit 1)

# FLOORPLAN AND SCAN CHECK
flow-check: $(FLOW_OUT)/nds_part/floorplan.def $(FLOW_OUT)/nds_part/place.def
	CHECK_BLOCK=nds_part CHECK_FLOORPLAN=$(FLOW_OUT)/nds_part/floorplan.def CHECK_PLACED=$(FLOW_OUT)/nds_part/place.def \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_OUT)/nds_part/check.log 2>&1 \
	  || (grep -E "^(FAIL|Error)" $(FLOW_OUT)/nds_part/check.log; tail -n 1 $(FLOW_OUT)/nds_part/check.log; exit 1)
	grep -E "^(FAIL|[0-9]+ passed)" $(FLOW_OUT)/nds_part/check.log

flow-check-top: $(FLOW_OUT)/nds_top/floorplan.def $(FLOW_OUT)/nds_top/place.def
	CHECK_BLOCK=nds_top CHECK_FLOORPLAN=$(FLOW_OUT)/nds_top/floorplan.def CHECK_PLACED=$(FLOW_OUT)/nds_top/place.def \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_OUT)/nds_top/check.log 2>&1 \
	  || (grep -E "^(FAIL|Error)" $(FLOW_OUT)/nds_top/check.log; tail -n 1 $(FLOW_OUT)/nds_top/check.log; exit 1)
	grep -E "^(FAIL|[0-9]+ passed)" $(FLOW_OUT)/nds_top/check.log

# PICTURES
flow-pictures: $(FLOW_OUT)/nds_part/place.png

$(FLOW_OUT)/%/place.png: $(FLOW_OUT)/%/place.stamp | $(FLOW_OUT)/%/place.def
	QT_QPA_PLATFORM=offscreen FLOW_BLOCK=$* FLOW_DEF=$(FLOW_OUT)/$*/place.def FLOW_IMAGE=$@ FLOW_RESOLUTION=$(PICTURE_RESOLUTION) \
	  openroad -no_splash -exit flow/common/picture.tcl > $(@D)/picture.log 2>&1 || (tail -n 5 $(@D)/picture.log; exit 1)
