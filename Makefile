BUILD := build
NUM_THREADS ?= 4

include flow/settings.mk

.DELETE_ON_ERROR:
.PHONY: FORCE

# FLOW
.PHONY: flow lane top lane-place top-place lane-views ci-lane check-floorplan check-floorplan-fault

flow: lane top

lane: $(BUILD)/dru_lane/final/dru_lane.gds $(BUILD)/dru_lane/final/dru_lane_layout.png lane-views

top: $(BUILD)/dru_top/final/dru_top.gds $(BUILD)/dru_top/final/dru_top_layout.png

lane-place: $(BUILD)/dru_lane/detail_place/dru_lane.odb $(BUILD)/dru_lane/detail_place/dru_lane.png

top-place: $(BUILD)/dru_top/detail_place/dru_top.odb $(BUILD)/dru_top/detail_place/dru_top.png

lane-views: $(BUILD)/dru_lane/views/dru_lane.lef $(foreach corner,ss tt ff,$(BUILD)/dru_lane/views/dru_lane_$(corner).lib)

DESIGNS ?= designs
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGNS)/$(1).json)

# A stamp holds the content hashes of a stage's inputs and settings and is
# rewritten only when they change, so a stage reruns on content, never on dates.
# Databases are left out of the hash, since the upstream stamp stands for them.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE %.odb,$^); echo '$(1)'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

define run
	@echo "$(@D): $(1)"
	@$(2) > $(@D)/$(1).log 2>&1 || { tail -40 $(@D)/$(1).log; exit 1; }
endef

OPENROAD = openroad -no_splash -exit -threads $(NUM_THREADS)

physical_env = LEVEL=$(1) VT_TAGS="$(PLACE_VT_TAGS)" CORNERS="$(PLACE_CORNERS)" MACRO_LEFS="$($(1)_MACRO_LEFS)" \
  MACRO_LIBS_SS="$($(1)_MACRO_LIBS) $($(1)_$(2)_LIBS_SS)" MACRO_LIBS_FF="$($(1)_MACRO_LIBS) $($(1)_$(2)_LIBS_FF)" \
  SDC=constraints/$(1).func.sdc TOP_LAYER=$($(1)_TOP_LAYER) PLACE_DENSITY=$($(1)_PLACE_DENSITY)

# SYNTHESIS
synth_arithmetic = ARITHMETIC_MODULES="$($(1)_ARITHMETIC_MODULES)" ARITHMETIC_OPERATORS=$($(1)_ARITHMETIC_OPERATORS)

define synth_stage
$(BUILD)/$(1)/synth/inputs: $(call design_files,$(1)) $(DESIGNS)/$(1).json flow/synth.tcl flow/synth.sh FORCE
	$$(call stamp,$(SYNTH_VT_TAGS) $(CLOCK_PERIOD) $($(1)_BLACKBOXES) $(synth_arithmetic) $($(1)_MACRO_LIBS))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs
	$$(call run,synth,DESIGN=$(1) STAGE_DIR=$$(@D) RTL_FILES="$(call design_files,$(1))" \
	  BLACKBOX_MODULES="$($(1)_BLACKBOXES)" $(synth_arithmetic) \
	  VT_TAGS="$(SYNTH_VT_TAGS)" MACRO_LIBS_SS="$($(1)_MACRO_LIBS)" \
	  CLOCK_PERIOD=$(CLOCK_PERIOD) flow/synth.sh)
endef

# PHYSICAL STAGES
# Arguments: level, stage, script, upstream stage, upstream result, more inputs.
# A stage's stamp takes the upstream stamp in place of the upstream database,
# settings named after a stage (detail_place_ENV) reach that stage alone, and
# those named after a level and a stage (dru_top_cts_ENV) that level's stage.
define physical_stage
$(BUILD)/$(1)/$(2)/inputs: $(3) flow/kit.tcl flow/procs.tcl $(BUILD)/$(1)/$(4)/inputs $(6) FORCE | $(5)
	$$(call stamp,$$(call physical_env,$(1),$(2)) $($(2)_ENV) $($(1)_$(2)_ENV))

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2)/inputs | $(5)
	$$(call run,$(2),$$(call physical_env,$(1),$(2)) $($(2)_ENV) $($(1)_$(2)_ENV) STAGE_DIR=$$(@D) INPUT_DB=$(5) NETLIST=$(5) \
	  NUM_THREADS=$($(1)_THREADS) openroad -no_splash -exit -threads $($(1)_THREADS) $(3))
endef

PLACEMENT = flow/placement.tcl flow/mirror_session.tcl

LANE = $(BUILD)/dru_lane
TOP = $(BUILD)/dru_top
LANE_LIBS = $(LANE)/views/dru_lane_ss.lib $(LANE)/views/dru_lane_ff.lib

dru_top_global_place_LIBS_SS = $(LANE)/views/dru_lane_ss.lib
dru_top_global_place_LIBS_FF = $(LANE)/views/dru_lane_ff.lib
$(foreach stage,detail_place cts global_route detail_route eco eco_repair final_swap final,\
  $(eval dru_top_$(stage)_LIBS_SS = $(dru_top_global_place_LIBS_SS))\
  $(eval dru_top_$(stage)_LIBS_FF = $(dru_top_global_place_LIBS_FF)))

$(eval $(call synth_stage,dru_lane))
$(eval $(call physical_stage,dru_lane,floorplan,flow/dru_lane/floorplan.tcl,synth,$(LANE)/synth/dru_lane.v,flow/scan_swap.tcl))
$(eval $(call physical_stage,dru_lane,pdn,flow/dru_lane/pdn.tcl,floorplan,$(LANE)/floorplan/dru_lane.odb))
$(eval $(call physical_stage,dru_lane,global_place,flow/global_place.tcl,pdn,$(LANE)/pdn/dru_lane.odb,flow/scan_stitch.tcl constraints/dru_lane.func.sdc))
$(eval $(call physical_stage,dru_lane,detail_place,flow/detail_place.tcl,global_place,$(LANE)/global_place/dru_lane.odb,constraints/dru_lane.func.sdc $(PLACEMENT)))

$(eval $(call physical_stage,dru_lane,cts,flow/cts.tcl,detail_place,$(LANE)/detail_place/dru_lane.odb,constraints/dru_lane.func.sdc flow/clock_gates.tcl flow/clock_spine.tcl $(PLACEMENT)))
$(eval $(call physical_stage,dru_lane,global_route,flow/global_route.tcl,cts,$(LANE)/cts/dru_lane.odb,constraints/dru_lane.func.sdc flow/clock_spine.tcl $(PLACEMENT)))
$(eval $(call physical_stage,dru_lane,detail_route,flow/detail_route.tcl,global_route,$(LANE)/global_route/dru_lane.odb))
$(eval $(call physical_stage,dru_lane,eco,flow/eco.tcl,detail_route,$(LANE)/detail_route/dru_lane.odb,constraints/dru_lane.func.sdc flow/eco_apply.tcl flow/threshold_swap.tcl))
$(eval $(call physical_stage,dru_lane,final,flow/final.tcl,eco,$(LANE)/eco/dru_lane.odb,constraints/dru_lane.func.sdc))

$(eval $(call synth_stage,dru_top))
$(eval $(call physical_stage,dru_top,floorplan,flow/dru_top/floorplan.tcl,synth,$(TOP)/synth/dru_top.v,flow/scan_swap.tcl $(LANE)/views/dru_lane.lef))
$(eval $(call physical_stage,dru_top,pdn,flow/dru_top/pdn.tcl,floorplan,$(TOP)/floorplan/dru_top.odb))
$(eval $(call physical_stage,dru_top,global_place,flow/global_place.tcl,pdn,$(TOP)/pdn/dru_top.odb,flow/scan_stitch.tcl constraints/dru_top.func.sdc $(LANE_LIBS)))
$(eval $(call physical_stage,dru_top,detail_place,flow/detail_place.tcl,global_place,$(TOP)/global_place/dru_top.odb,constraints/dru_top.func.sdc $(LANE_LIBS) $(PLACEMENT)))
$(eval $(call physical_stage,dru_top,cts,flow/cts.tcl,detail_place,$(TOP)/detail_place/dru_top.odb,constraints/dru_top.func.sdc flow/clock_gates.tcl flow/clock_spine.tcl flow/sram_lead.tcl flow/scan_reorder.tcl $(LANE_LIBS) $(PLACEMENT)))
$(eval $(call physical_stage,dru_top,global_route,flow/global_route.tcl,cts,$(TOP)/cts/dru_top.odb,constraints/dru_top.func.sdc flow/hold_mend.tcl flow/clock_spine.tcl flow/sram_lead.tcl $(LANE_LIBS) $(PLACEMENT)))
$(eval $(call physical_stage,dru_top,detail_route,flow/detail_route.tcl,global_route,$(TOP)/global_route/dru_top.odb))
$(eval $(call physical_stage,dru_top,eco,flow/eco.tcl,detail_route,$(TOP)/detail_route/dru_top.odb,constraints/dru_top.func.sdc flow/eco_apply.tcl flow/threshold_swap.tcl $(LANE_LIBS)))
$(eval $(call physical_stage,dru_top,eco_repair,flow/eco_repair.tcl,eco,$(TOP)/eco/dru_top.odb,constraints/dru_top.func.sdc flow/clock_spine.tcl flow/sram_lead.tcl flow/hold_mend.tcl $(LANE_LIBS)))
$(eval $(call physical_stage,dru_top,final_swap,flow/eco.tcl,eco_repair,$(TOP)/eco_repair/dru_top.odb,constraints/dru_top.func.sdc flow/eco_apply.tcl flow/threshold_swap.tcl $(LANE_LIBS)))
$(eval $(call physical_stage,dru_top,final,flow/final.tcl,final_swap,$(TOP)/final_swap/dru_top.odb,constraints/dru_top.func.sdc $(LANE_LIBS)))

# GDS
# The kit's cells and each block's own GDS replace the LEF placeholders. The
# kit's SRAMs have no layout and stay empty cells. The DEF reader looks for
# relative LEF paths from the DEF's folder, so every path is absolute: with
# the lane's LEF not found, the mirrored lanes of row B landed one lane height
# too low in the top's GDS (run P9).
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(PLACE_VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,$(PLACE_VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
dru_lane_GDS =
dru_top_GDS = $(LANE)/final/dru_lane.gds
dru_lane_GDS_STAMPS =
dru_top_GDS_STAMPS = $(LANE)/final/gds.inputs

define gds_stage
$(BUILD)/$(1)/final/gds.inputs: flow/gds.py $(BUILD)/$(1)/final/inputs $($(1)_GDS_STAMPS) FORCE | $(BUILD)/$(1)/final/$(1).odb $($(1)_GDS)
	$$(call stamp,$(CELL_LEFS) $($(1)_MACRO_LEFS) $(CELL_GDS) $($(1)_GDS))

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/gds.inputs | $(BUILD)/$(1)/final/$(1).odb $($(1)_GDS)
	$$(call run,gds,klayout -zz -r flow/gds.py -rd design_def=$(BUILD)/$(1)/final/$(1).def \
	  -rd gds=$$@ -rd lyt=$(KLAYOUT_TECH) -rd lefs="$(abspath $(CELL_LEFS) $($(1)_MACRO_LEFS))" \
	  -rd layouts="$(abspath $(CELL_GDS) $($(1)_GDS))" -rd empty='fakeram.*')
endef

# The routed picture is drawn from the GDS, metal layers only.
define picture_stage
$(BUILD)/$(1)/final/picture.inputs: flow/picture.py $(BUILD)/$(1)/final/gds.inputs FORCE | $(BUILD)/$(1)/final/$(1).gds
	$$(call stamp,$(2))

$(BUILD)/$(1)/final/$(1)_layout.png: $(BUILD)/$(1)/final/picture.inputs | $(BUILD)/$(1)/final/$(1).gds
	$$(call run,picture,klayout -zz -r flow/picture.py -rd gds=$(BUILD)/$(1)/final/$(1).gds \
	  -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd png=$$@ -rd width=$(2))
endef

$(eval $(call gds_stage,dru_lane))
$(eval $(call gds_stage,dru_top))
$(eval $(call picture_stage,dru_lane,700))
$(eval $(call picture_stage,dru_top,1600))

# LANE VIEWS
# The abstract comes from the grid stage, so the top can be floorplanned before
# the lane is placed. The timing views come from the routed lane and its
# extracted parasitics, each written in a session of one corner.
$(LANE)/views/lef.inputs: flow/abstract_lef.tcl $(LANE)/pdn/inputs FORCE | $(LANE)/pdn/dru_lane.odb
	$(call stamp,)

$(LANE)/views/dru_lane.lef: $(LANE)/views/lef.inputs | $(LANE)/pdn/dru_lane.odb
	$(call run,abstract_lef,STAGE_DIR=$(@D) INPUT_DB=$(LANE)/pdn/dru_lane.odb $(OPENROAD) flow/abstract_lef.tcl)

define lane_view
$(LANE)/views/$(1).inputs: flow/abstract_lib.tcl flow/kit.tcl $(LANE)/final/inputs FORCE | $(LANE)/final/dru_lane.odb
	$$(call stamp,$(PLACE_VT_TAGS))

$(LANE)/views/dru_lane_$(1).lib: $(LANE)/views/$(1).inputs | $(LANE)/final/dru_lane.odb
	$$(call run,abstract_$(1),STAGE_DIR=$$(@D) INPUT_DB=$(LANE)/final/dru_lane.odb SPEF=$(LANE)/final/dru_lane.spef \
	  VT_TAGS="$(PLACE_VT_TAGS)" CORNERS=$(2) MACRO_LEFS= MACRO_LIBS_$(2)= $(OPENROAD) flow/abstract_lib.tcl)
endef

$(eval $(call lane_view,ss,SS))
$(eval $(call lane_view,tt,TT))
$(eval $(call lane_view,ff,FF))

# PICTURES
.SECONDEXPANSION:
.PRECIOUS: $(BUILD)/%.png.inputs
$(BUILD)/%.png.inputs: flow/image.tcl $$(@D)/inputs FORCE
	$(call stamp,)

$(BUILD)/%.png: $(BUILD)/%.png.inputs | $(BUILD)/%.odb
	$(call run,image,INPUT_DB=$(BUILD)/$*.odb IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/image.tcl)

# CHECKS
# CI takes the lane from RTL through global placement and holds it to its
# constraints, its grid and the floorplan and scan targets.
# The top's check takes the lane's chain lengths from the lane's database of
# the same stage.
check_env = LEVEL=$(1) INPUT_DB=$(BUILD)/$(1)/$(2)/$(1).odb LANE_DB=$(LANE)/$(2)/dru_lane.odb \
  $(call physical_env,$(1),$(2))

ci-lane: $(LANE)/global_place/dru_lane.odb
	$(call check_env,dru_lane,global_place) $(OPENROAD) flow/check_ci.tcl
	$(call check_env,dru_lane,global_place) $(OPENROAD) flow/check_floorplan.tcl

check-floorplan: $(LANE)/detail_place/dru_lane.odb $(TOP)/detail_place/dru_top.odb
	$(call check_env,dru_lane,detail_place) $(OPENROAD) flow/check_floorplan.tcl
	$(call check_env,dru_top,detail_place) $(OPENROAD) flow/check_floorplan.tcl

# The floorplan check must fail on a lane whose feed_out_data[0] pin moved by
# half an M4 pitch, on a top whose l2_rret_data[0] flop moved 8 um east, and
# on a top whose first core chain of its own takes in flops of the next until
# it is one flop longer than the lanes' longest chain.
check-floorplan-fault: $(LANE)/detail_place/dru_lane.odb $(TOP)/detail_place/dru_top.odb
	mkdir -p $(BUILD)/check_fault
	$(call check_env,dru_lane,detail_place) FAULTY_DB=$(BUILD)/check_fault/dru_lane.odb $(OPENROAD) flow/shift_pin.tcl
	if $(call check_env,dru_lane,detail_place) INPUT_DB=$(BUILD)/check_fault/dru_lane.odb \
	  $(OPENROAD) flow/check_floorplan.tcl; then \
	  echo "check_floorplan passed a shifted pin"; exit 1; fi
	@echo "check_floorplan failed on the shifted pin, as it must"
	$(call check_env,dru_top,detail_place) FAULTY_DB=$(BUILD)/check_fault/dru_top.odb $(OPENROAD) flow/move_capture.tcl
	if $(call check_env,dru_top,detail_place) INPUT_DB=$(BUILD)/check_fault/dru_top.odb \
	  $(OPENROAD) flow/check_floorplan.tcl; then \
	  echo "check_floorplan passed a read-return flop away from its pin"; exit 1; fi
	@echo "check_floorplan failed on the moved read-return flop, as it must"
	$(call check_env,dru_top,detail_place) FAULTY_DB=$(BUILD)/check_fault/dru_top_long.odb $(OPENROAD) flow/long_chain.tcl
	if $(call check_env,dru_top,detail_place) INPUT_DB=$(BUILD)/check_fault/dru_top_long.odb \
	  $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/check_fault/long_chain.log 2>&1; then \
	  echo "check_floorplan passed a top chain longer than the lanes' longest"; exit 1; fi
	grep "^FAIL" $(BUILD)/check_fault/long_chain.log
	test "$$(grep -c '^FAIL' $(BUILD)/check_fault/long_chain.log)" -eq 1
	grep -q "^FAIL scan chain .* more than the lanes' longest chain" $(BUILD)/check_fault/long_chain.log
	@echo "check_floorplan failed on the long top chain, as it must"

# The same check must fail on the placed top held to a copy of its pin order
# in which core_clk sits one M5 track further east, and on nothing else.
.PHONY: check-pin-order-fault
check-pin-order-fault: $(LANE)/detail_place/dru_lane.odb $(TOP)/detail_place/dru_top.odb
	mkdir -p $(BUILD)/check_fault
	awk '$$3 != "core_clk" { print; next } \
	  { printf "%-5s %4d  %-24s %-3s %9.3f %6.3f\n", $$1, $$2, $$3, $$4, $$5 + 0.048, $$6 }' \
	  doc/pin_order/dru_top.txt > $(BUILD)/check_fault/dru_top_pins.txt
	if $(call check_env,dru_top,detail_place) PIN_ORDER_FILE=$(BUILD)/check_fault/dru_top_pins.txt \
	  $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/check_fault/pin_order.log 2>&1; then \
	  echo "check_floorplan passed a pin order that the top does not have"; exit 1; fi
	grep "^FAIL" $(BUILD)/check_fault/pin_order.log
	test "$$(grep -c '^FAIL' $(BUILD)/check_fault/pin_order.log)" -eq 1
	grep -q "^FAIL pin order differs" $(BUILD)/check_fault/pin_order.log
	@echo "check_floorplan failed on the edited pin order, as it must"

# The routed repair stage stops on check_placement's error after its
# incremental placement; the check must fail on a placed lane in which one
# cell covers another.
.PHONY: overlap-fault
overlap-fault: $(LANE)/detail_place/dru_lane.odb
	$(call check_env,dru_lane,detail_place) $(OPENROAD) flow/overlap_fault.tcl

# OWN CHECKS
# Scan shift and four-state simulations, flat timing and the targets that the
# sign-off command leaves to the project.
-include tests/sims.mk flow/checks.mk
-include flow/handoff.mk
include tests/formal/formal.mk

# LANDING CHECKS
.PHONY: ci
ci:
	bash tests/ci.sh

# SIGN-OFF
# Both levels to GDS, the sign-off command on each, then the own checks.
.PHONY: signoff
signoff: lane top
	bash tests/signoff.sh
