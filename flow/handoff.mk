.PHONY: handoff handoff-fault pin-order

HANDOFF = $(BUILD)/handoff
SIGNOFF_OUT ?= $(BUILD)/signoff
LANES ?= 10

# HAND-OFF
# The views are the files that sign-off read, and the netlists and parasitics
# that it wrote, so a sign-off run of each level must have been made on the
# files that make leaves here. The script stops when it is missing or when any
# of those files changed since.
HANDOFF_FILES = $(LANE)/final/dru_lane.gds $(LANE)/final/dru_lane.odb $(LANE)/views/dru_lane.lef \
  $(foreach corner,ss tt ff,$(LANE)/views/dru_lane_$(corner).lib) $(TOP)/final/dru_top.gds $(TOP)/final/dru_top.odb
handoff_env = BUILD=$(1) SIGNOFF_OUT=$(2) HANDOFF=$(3) LANES=$(LANES) PLATFORM_DIR=$(PLATFORM_DIR)

handoff: $(HANDOFF_FILES)
	$(call handoff_env,$(BUILD),$(SIGNOFF_OUT),$(HANDOFF)) bash flow/handoff_views.sh

# PIN ORDER
# Written from the floorplan databases into the committed files, which the
# floorplan check and the hand-off hold the databases to.
pin-order: $(LANE)/floorplan/dru_lane.odb $(TOP)/floorplan/dru_top.odb
	INPUT_DB=$(LANE)/floorplan/dru_lane.odb PIN_ORDER_FILE=doc/pin_order/dru_lane.txt \
	  openroad -no_splash -exit -threads 1 flow/pin_order.tcl
	INPUT_DB=$(TOP)/floorplan/dru_top.odb PIN_ORDER_FILE=doc/pin_order/dru_top.txt \
	  openroad -no_splash -exit -threads 1 flow/pin_order.tcl

# The hand-off must stop without a sign-off run, on a lane Liberty other than
# the one the top was signed off with, on a lane GDS that differs from the
# top's lanes, on an abstract with its supply pins off M6, on a top netlist
# without the lane module, and on a scan chain description of the top that
# differs by one inversion from the one the scan shift read. The build is
# linked into a folder of its own, so nothing of it is rebuilt or changed.
HANDOFF_FAULT = $(BUILD)/checks/fault/handoff
expect_handoff_failure = if $(1) > $(HANDOFF_FAULT)/$(2).log 2>&1; then echo "handoff passed $(3)"; exit 1; fi; \
  grep -q "$(4)" $(HANDOFF_FAULT)/$(2).log || { tail -3 $(HANDOFF_FAULT)/$(2).log; exit 1; }; \
  echo "handoff failed on $(3), as it must"

handoff-fault: $(HANDOFF_FILES)
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)/build
	cp -rs $(abspath $(LANE)) $(HANDOFF_FAULT)/build/dru_lane
	cp -rs $(abspath $(TOP)) $(HANDOFF_FAULT)/build/dru_top
	cp -rs $(abspath $(SIGNOFF_OUT)) $(HANDOFF_FAULT)/build/signoff
	rm $(HANDOFF_FAULT)/build/dru_lane/views/dru_lane_ss.lib
	sed '1s/$$/ /' $(LANE)/views/dru_lane_ss.lib > $(HANDOFF_FAULT)/build/dru_lane/views/dru_lane_ss.lib
	@$(call expect_handoff_failure,$(call handoff_env,$(HANDOFF_FAULT)/build,$(HANDOFF_FAULT)/none,$(HANDOFF_FAULT)/out) \
	  bash flow/handoff_views.sh,no_signoff,a missing sign-off run,no sign-off run of dru_lane)
	@$(call expect_handoff_failure,$(call handoff_env,$(HANDOFF_FAULT)/build,$(HANDOFF_FAULT)/build/signoff,$(HANDOFF_FAULT)/out) \
	  bash flow/handoff_views.sh,liberty,a changed lane Liberty,read build/dru_lane/views/dru_lane_ss.lib with sha256)
	klayout -zz -r flow/handoff_fault_gds.py -rd source=$(LANE)/final/dru_lane.gds -rd faulty=$(HANDOFF_FAULT)/dru_lane.gds
	@$(call expect_handoff_failure,klayout -zz -r flow/handoff_gds.py -rd lane=$(HANDOFF_FAULT)/dru_lane.gds \
	  -rd top=$(TOP)/final/dru_top.gds -rd lanes=$(LANES),gds,a lane GDS with one wire less,only in the top)
	sed '/PIN VDD/,/END VDD/s/LAYER M6/LAYER M5/' $(LANE)/views/dru_lane.lef > $(HANDOFF_FAULT)/dru_lane.lef
	@$(call expect_handoff_failure,python3 flow/handoff_collect.py lef --lef $(HANDOFF_FAULT)/dru_lane.lef \
	  --netlist $(SIGNOFF_OUT)/dru_lane/layout/final.v,lef,an abstract with VDD on M5,supply pin VDD on M5)
	@$(call expect_handoff_failure,PLATFORM_DIR=$(PLATFORM_DIR) bash flow/handoff_link.sh \
	  $(SIGNOFF_OUT)/dru_top/layout/final.v,netlist,a top netlist without the lane module,dru_lane.* is not part of the design)
	mkdir -p $(HANDOFF_FAULT)/scan_out $(HANDOFF_FAULT)/scan/lane $(HANDOFF_FAULT)/scan/top
	ln -s $(abspath $(SIGNOFF_OUT))/dru_lane/layout/final.v $(HANDOFF_FAULT)/scan_out/dru_lane.v
	ln -s $(abspath $(SIGNOFF_OUT))/dru_top/layout/final.v $(HANDOFF_FAULT)/scan_out/dru_top.v
	cp $(BUILD)/sims/scan/lane/dru_lane_scan_chains.txt $(HANDOFF_FAULT)/scan/lane/
	python3 tests/scan/fault_description.py flip $(BUILD)/sims/scan/top/dru_top_scan_chains.txt \
	  $(HANDOFF_FAULT)/scan/top/dru_top_scan_chains.txt
	@$(call expect_handoff_failure,bash flow/handoff_scan.sh $(HANDOFF_FAULT)/scan_out \
	  $(HANDOFF_FAULT)/scan,scan,a description other than the scan shift's,differs from the description that the scan shift read)
