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
PART_VIEWS = $(foreach corner,slow typical fast,$(FLOW_OUT)/nds_part/nds_part_$(corner).lib)
PART_CLOCKS = $(foreach corner,slow fast,$(FLOW_OUT)/nds_part/nds_part_clock_$(corner).txt)

FLOW_COMMON = flow/common/stage.tcl flow/common/platform.tcl flow/common/macros.tcl $(wildcard $(FLOW_HOOKS))

EARLY_PART = $(FLOW_OUT)/nds_part/place.def
FLOW_CI += flow-check

.PHONY: flow flow-part flow-top flow-check flow-check-top flow-pictures hold-causes texture-window handoff FORCE
FORCE:

flow: flow-part flow-top

flow-part: $(FLOW_OUT)/nds_part/final.gds $(PART_LEF) $(PART_VIEWS) flow/nds_part/pin_order.txt

flow-top: $(FLOW_OUT)/nds_top/final.gds $(FLOW_OUT)/nds_top/place.png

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

PART_PLACE = flow/nds_part/spares.tcl flow/common/stitch.tcl flow/nds_part/grant_logic.tcl
$(eval $(call flow_stage,nds_part,floorplan,,,$(PART_NETLIST),$(PART_SDC)))
$(eval $(call flow_stage,nds_part,pdn,floorplan,flow/common/supply_pins.tcl,$(PART_NETLIST),$(PART_SDC)))
$(eval $(call flow_stage,nds_part,scan,pdn,,$(PART_NETLIST),$(PART_SDC)))
$(eval $(call flow_stage,nds_part,place,scan,$(PART_PLACE),$(PART_NETLIST),$(PART_SDC)))
$(eval $(call flow_stage,nds_part,cts,place,flow/common/restitch.tcl,$(PART_NETLIST),$(PART_SDC)))
$(eval $(call flow_stage,nds_part,groute,cts,,$(PART_NETLIST),$(PART_SDC)))
$(eval $(call flow_stage,nds_part,droute,groute,,$(PART_NETLIST),$(PART_SDC)))
$(eval $(call flow_stage,nds_part,final,droute,,$(PART_NETLIST),$(PART_SDC)))

TOP_PLACE = flow/nds_top/texture.tcl flow/nds_top/texture_bus.tcl tools/net_layers.tcl flow/common/stitch.tcl
$(eval $(call flow_stage,nds_top,floorplan,,$(PART_LEF) $(PART_VIEWS) $(PART_CLOCKS),$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call flow_stage,nds_top,pdn,floorplan,flow/common/supply_pins.tcl,$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call flow_stage,nds_top,scan,pdn,,$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call flow_stage,nds_top,place,scan,$(TOP_PLACE),$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call flow_stage,nds_top,cts,place,flow/nds_top/branch_clock.tcl,$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call flow_stage,nds_top,groute,cts,,$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call flow_stage,nds_top,droute,groute,,$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call flow_stage,nds_top,final,droute,,$(TOP_NETLIST),$(TOP_SDC)))

# PARTITION VIEWS
# The abstract and one timing view for each corner, each written in a session of its own from the routed block.
$(FLOW_OUT)/nds_part/views.stamp: FORCE $(FLOW_OUT)/nds_part/final.stamp
	@cat $(FLOW_OUT)/nds_part/final.stamp flow/common/abstract.tcl flow/common/timing_view.tcl $(PART_SDC) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi

$(PART_LEF): $(FLOW_OUT)/nds_part/views.stamp | $(FLOW_OUT)/nds_part/final.odb
	FLOW_BLOCK=nds_part FLOW_OUT=$(FLOW_OUT)/nds_part $(PNR) -threads $(PNR_THREADS) -no_splash -exit \
	  flow/common/abstract.tcl > $(FLOW_OUT)/nds_part/abstract.log 2>&1 || (tail -n 20 $(FLOW_OUT)/nds_part/abstract.log; exit 1)

$(FLOW_OUT)/nds_part/nds_part_%.lib: $(FLOW_OUT)/nds_part/views.stamp | $(FLOW_OUT)/nds_part/final.odb
	FLOW_BLOCK=nds_part FLOW_OUT=$(FLOW_OUT)/nds_part FLOW_CORNER=$* FLOW_SDC=$(PART_SDC) $(PNR) -threads $(PNR_THREADS) \
	  -no_splash -exit flow/common/timing_view.tcl > $(FLOW_OUT)/nds_part/view_$*.log 2>&1 \
	  || (tail -n 20 $(FLOW_OUT)/nds_part/view_$*.log; exit 1)

# The timing view's session also writes the mean clock arrival at the registers behind the ports.
$(FLOW_OUT)/nds_part/nds_part_clock_%.txt: $(FLOW_OUT)/nds_part/nds_part_%.lib ;

# TOP VIEWS
# The top's abstract and timing views for the chip that places it, written the same way as the partition's.
TOP_LEF = $(FLOW_OUT)/nds_top/nds_top.lef
TOP_VIEWS = $(foreach corner,slow typical fast,$(FLOW_OUT)/nds_top/nds_top_$(corner).lib)

$(FLOW_OUT)/nds_top/views.stamp: FORCE $(FLOW_OUT)/nds_top/final.stamp
	@cat $(FLOW_OUT)/nds_top/final.stamp flow/common/abstract.tcl flow/common/timing_view.tcl $(TOP_SDC) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi

$(TOP_LEF): $(FLOW_OUT)/nds_top/views.stamp | $(FLOW_OUT)/nds_top/final.odb
	FLOW_BLOCK=nds_top FLOW_OUT=$(FLOW_OUT)/nds_top $(PNR) -threads $(PNR_THREADS) -no_splash -exit \
	  flow/common/abstract.tcl > $(FLOW_OUT)/nds_top/abstract.log 2>&1 || (tail -n 20 $(FLOW_OUT)/nds_top/abstract.log; exit 1)

$(FLOW_OUT)/nds_top/nds_top_%.lib: $(FLOW_OUT)/nds_top/views.stamp | $(FLOW_OUT)/nds_top/final.odb
	FLOW_BLOCK=nds_top FLOW_OUT=$(FLOW_OUT)/nds_top FLOW_CORNER=$* FLOW_SDC=$(TOP_SDC) $(PNR) -threads $(PNR_THREADS) \
	  -no_splash -exit flow/common/timing_view.tcl > $(FLOW_OUT)/nds_top/view_$*.log 2>&1 \
	  || (tail -n 20 $(FLOW_OUT)/nds_top/view_$*.log; exit 1)

# ECO REVISION
-include flow/eco.mk

# HAND-OFF
# Both revisions, each in a folder of its own: GDS, abstract, timing views, netlist and parasitics of each routed
# level, the constraints of each mode, the partition's pin order, and sign-off's setup and hold reports of every
# mode and corner with its parasitics. The reports come from the whole sign-off runs, so make signoff builds
# this last; a missing report stops it.
HANDOFF_DIR ?= build/handoff
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF

# handoff_level revision, level, layout folder, sign-off run, abstract, timing views
define handoff_level
	mkdir -p $(HANDOFF_DIR)/$(1)/$(2)/timing $(HANDOFF_DIR)/$(1)/$(2)/parasitics
	cp $(3)/final.gds $(HANDOFF_DIR)/$(1)/$(2)/$(2).gds
	cp $(3)/final.v $(HANDOFF_DIR)/$(1)/$(2)/$(2).v
	cp $(5) $(HANDOFF_DIR)/$(1)/$(2)/$(2).lef
	for corner in slow typical fast; do cp $(subst %,$$corner,$(6)) $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$$corner.lib || exit 1; done
	cp constraints/$(2)_func.sdc constraints/$(2)_shift.sdc $(HANDOFF_DIR)/$(1)/$(2)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SIGNOFF)/$(4)/parasitics/$$corner.spef $(HANDOFF_DIR)/$(1)/$(2)/parasitics/$(2)_$$corner.spef || exit 1; \
	  for mode in $(HANDOFF_MODES); do for check in setup hold; do \
	    cp $(HANDOFF_SIGNOFF)/$(4)/timing/$$mode/$$corner/$$check.rpt \
	      $(HANDOFF_DIR)/$(1)/$(2)/timing/$(2)_$${mode}_$${corner}_$$check.rpt || exit 1; \
	  done; done; \
	done
endef

# The ECO revision's top has the base's layout with the ECO partition's views inside, so its own timing views are
# written again from the base's routed top with those.
ECO_TOP_VIEWS = $(foreach corner,slow typical fast,$(ECO_TOP)/nds_top_$(corner).lib)

$(ECO_TOP)/nds_top_%.lib: $(FLOW_OUT)/nds_top/views.stamp $(ECO_PART)/views.stamp $(ECO_PART)/nds_part_%.lib \
  | $(FLOW_OUT)/nds_top/final.odb
	mkdir -p $(ECO_TOP)
	ln -sf $(abspath $(FLOW_OUT)/nds_top/final.odb) $(ECO_TOP)/final.odb
	ln -sf $(abspath $(FLOW_OUT)/nds_top/final.spef) $(ECO_TOP)/final.spef
	FLOW_BLOCK=nds_top FLOW_OUT=$(ECO_TOP) FLOW_PART_DIR=$(ECO_PART) FLOW_CORNER=$* FLOW_SDC=$(TOP_SDC) \
	  $(PNR) -threads $(PNR_THREADS) -no_splash -exit flow/common/timing_view.tcl > $(ECO_TOP)/view_$*.log 2>&1 \
	  || (tail -n 20 $(ECO_TOP)/view_$*.log; exit 1)

handoff: flow-part flow-top eco $(TOP_LEF) $(TOP_VIEWS) $(ECO_TOP_VIEWS)
	rm -rf $(HANDOFF_DIR)
	$(call handoff_level,base,nds_part,$(FLOW_OUT)/nds_part,nds_part,$(PART_LEF),$(FLOW_OUT)/nds_part/nds_part_%.lib)
	$(call handoff_level,base,nds_top,$(FLOW_OUT)/nds_top,nds_top,$(TOP_LEF),$(FLOW_OUT)/nds_top/nds_top_%.lib)
	$(call handoff_level,eco,nds_part,$(ECO_PART),nds_part_eco,$(ECO_PART_LEF),$(ECO_PART)/nds_part_%.lib)
	cp $(FLOW_OUT)/nds_top/final.v $(ECO_TOP)/final.v
	$(call handoff_level,eco,nds_top,$(ECO_TOP),nds_top_eco,$(TOP_LEF),$(ECO_TOP)/nds_top_%.lib)
	cp flow/nds_part/pin_order.txt $(HANDOFF_DIR)/base/nds_part/
	cp flow/nds_part/pin_order.txt $(HANDOFF_DIR)/eco/nds_part/

# GDS
# The routed DEF is streamed by the open layout viewer with the kit's cell layouts. The fakerams have
# no layout in the kit and keep their LEF view.
ASAP7 = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PART_MACRO_LEFS = $(ASAP7)/lef/fakeram7_64x256.lef $(ASAP7)/lef/fakeram7_64x21.lef

$(FLOW_OUT)/nds_part/final.gds: $(FLOW_OUT)/nds_part/final.stamp flow/common/gds.py | $(FLOW_OUT)/nds_part/final.def
	klayout -zz -r flow/common/gds.py -rd design_def=$(FLOW_OUT)/nds_part/final.def \
	  -rd lefs="$(CELL_LEFS) $(PART_MACRO_LEFS)" -rd cells="$(CELL_GDS)" -rd tech=$(ASAP7)/KLayout/asap7.lyt \
	  -rd top=nds_part -rd empty="fakeram.*" -rd out=$@ > $(FLOW_OUT)/nds_part/gds.log 2>&1 \
	  || (tail -n 20 $(FLOW_OUT)/nds_part/gds.log; exit 1)

# The top takes the routed partition's own layout in place of its abstract. The streamer looks for a relative
# LEF path beside the DEF, and places a mirrored instance of a block that it cannot find off its outline.
TOP_MACRO_LEFS = $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram7_256x32.lef $(abspath $(PART_LEF))

$(FLOW_OUT)/nds_top/final.gds: $(FLOW_OUT)/nds_top/final.stamp flow/common/gds.py $(FLOW_OUT)/nds_part/final.gds \
  | $(FLOW_OUT)/nds_top/final.def
	klayout -zz -r flow/common/gds.py -rd design_def=$(FLOW_OUT)/nds_top/final.def \
	  -rd lefs="$(CELL_LEFS) $(TOP_MACRO_LEFS)" -rd cells="$(CELL_GDS) $(FLOW_OUT)/nds_part/final.gds" \
	  -rd tech=$(ASAP7)/KLayout/asap7.lyt -rd top=nds_top -rd empty="fakeram.*" -rd out=$@ \
	  > $(FLOW_OUT)/nds_top/gds.log 2>&1 || (tail -n 20 $(FLOW_OUT)/nds_top/gds.log; exit 1)

# PIN ORDER
# The partition's pin order is committed beside its scripts; this rewrites it from the routed DEF.
flow/nds_part/pin_order.txt: $(FLOW_OUT)/nds_part/final.def flow/common/pin_order.py
	$(PYTHON) flow/common/pin_order.py $(FLOW_OUT)/nds_part/final.def > $@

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

# HOLD CELLS BY CAUSE
# The partition's hold cells at one stage, by the pins that they end on, and the leaf crossings of its chains.
HOLD_STAGE ?= final
HOLD_LOG ?= $(FLOW_OUT)/nds_part/hold_causes_$(HOLD_STAGE).log

hold-causes:
	FLOW_BLOCK=nds_part FLOW_DB=$(FLOW_OUT)/nds_part/$(HOLD_STAGE).odb $(PNR) -threads $(PNR_THREADS) -no_splash -exit \
	  scripts/hold_causes.tcl > $(HOLD_LOG) 2>&1 || (tail -n 5 $(HOLD_LOG); exit 1)
	grep "^HOLD CELLS" $(HOLD_LOG)

# TEXTURE STAGE WINDOW
# The texture stages' clock offsets from the mean of all registers at SS, TT and FF, and the bus's worst edge, read
# from one stage of the top: on its extraction where the stage wrote one, else on its global routes.
WINDOW_STAGE ?= final
WINDOW_LOG ?= $(FLOW_OUT)/nds_top/window_$(WINDOW_STAGE).log

texture-window:
	FLOW_OUT=$(FLOW_OUT)/nds_top FLOW_DB=$(FLOW_OUT)/nds_top/$(WINDOW_STAGE).odb $(PNR) -threads $(PNR_THREADS) -no_splash \
	  -exit scripts/texture_window.tcl > $(WINDOW_LOG) 2>&1 || (tail -n 5 $(WINDOW_LOG); exit 1)
	grep "^WINDOW" $(WINDOW_LOG)

# PICTURES
flow-pictures: $(FLOW_OUT)/nds_part/place.png

$(FLOW_OUT)/%/place.png: $(FLOW_OUT)/%/place.stamp | $(FLOW_OUT)/%/place.def
	QT_QPA_PLATFORM=offscreen FLOW_BLOCK=$* FLOW_DEF=$(FLOW_OUT)/$*/place.def FLOW_IMAGE=$@ FLOW_RESOLUTION=$(PICTURE_RESOLUTION) \
	  openroad -no_splash -exit flow/common/picture.tcl > $(@D)/picture.log 2>&1 || (tail -n 5 $(@D)/picture.log; exit 1)

