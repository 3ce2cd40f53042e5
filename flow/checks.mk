.PHONY: flat-timing flat-timing-fault flat-timing-list-fault targets targets-fault ir-split ir-split-fault

CHECKS = $(BUILD)/checks
LANES ?= 10
lower = $(subst T,t,$(subst S,s,$(subst F,f,$(1))))

# FLAT TIMING
# The sign-off runs leave each level's final netlist and parasitics under
# their output folders, and the lane's timing views come from the flow.
SIGNOFF_OUT ?= $(BUILD)/signoff
FLAT_TOP_OUT ?= $(SIGNOFF_OUT)/dru_top
FLAT_LANE_OUT ?= $(SIGNOFF_OUT)/dru_lane
FLAT_LANE_VIEWS ?= $(BUILD)/dru_lane/views
FLAT_DIR = $(CHECKS)/flat_timing
HOP_TOLERANCE_PS = 10
CLOCK_INSERTION_MAX_PS = 595
CLOCK_SKEW_MAX_PS = 100
FLAT_EXPECTED ?= flow/flat_timing_expected.txt

# Arguments: model, corner, output folder, abstract hop table, then more
# settings. Clock limits are judged at SS alone.
define timing_session
	@mkdir -p $(3)
	@rm -f $(3)/$(1).$(call lower,$(2)).txt
	@echo "flat-timing: $(1) at $(2)"
	@MODEL=$(1) CORNER=$(2) OUT_DIR=$(3) ABSTRACT_HOPS=$(4) LANES=$(LANES) VT_TAGS="$(PLACE_VT_TAGS)" \
	  MACRO_LIBS="$(FAKERAM_LIBS)" LANE_LIB=$(FLAT_LANE_VIEWS)/dru_lane_$(call lower,$(2)).lib \
	  TOP_NETLIST=$(FLAT_TOP_OUT)/layout/final.v TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/$(2).spef \
	  LANE_NETLIST=$(FLAT_LANE_OUT)/layout/final.v LANE_SPEF=$(FLAT_LANE_OUT)/parasitics/$(2).spef \
	  SDC=constraints/dru_top.func.sdc EXPECTED=$(FLAT_EXPECTED) HOP_TOLERANCE=$(HOP_TOLERANCE_PS) JUDGE_CLOCK=$(if $(filter SS,$(2)),1,0) \
	  INSERTION_MAX=$(CLOCK_INSERTION_MAX_PS) SKEW_MAX=$(CLOCK_SKEW_MAX_PS) $(5) \
	  sta -no_splash -threads $(NUM_THREADS) -exit flow/flat_timing.tcl > $(3)/$(1).$(call lower,$(2)).log 2>&1; \
	  status=$$?; cat $(3)/$(1).$(call lower,$(2)).txt 2>/dev/null \
	  || tail -5 $(3)/$(1).$(call lower,$(2)).log; exit $$status
endef

# Every session runs to its end, so both corners report before the target
# fails.
flat-timing:
	@status=0; \
	$(MAKE) --no-print-directory flat-timing-SS || status=1; \
	$(MAKE) --no-print-directory flat-timing-FF || status=1; \
	exit $$status

.PHONY: flat-timing-SS flat-timing-FF
flat-timing-SS flat-timing-FF: flat-timing-%:
	$(call timing_session,abstract,$*,$(FLAT_DIR),)
	$(call timing_session,flat,$*,$(FLAT_DIR),$(FLAT_DIR)/abstract.$(call lower,$*).hops.tsv)

# The flat run at SS must fail when it is held against the lane's FF view,
# because every hop then differs by the corner's delay.
FAULT_TIMING_DIR = $(CHECKS)/fault/flat_timing

flat-timing-fault:
	$(call timing_session,abstract,FF,$(FAULT_TIMING_DIR),)
	@if $(MAKE) --no-print-directory flat-timing-wrong-view; then \
	  echo "flat-timing passed against the wrong corner's lane view"; exit 1; fi
	@grep -q "hop slack differ" $(FAULT_TIMING_DIR)/flat.ss.txt
	@echo "flat-timing failed against the wrong corner's lane view, as it must"

.PHONY: flat-timing-wrong-view
flat-timing-wrong-view:
	$(call timing_session,flat,SS,$(FAULT_TIMING_DIR),$(FAULT_TIMING_DIR)/abstract.ff.hops.tsv)

# The abstract run at SS must fail on an expected list that has lost the
# entries of one port and of the tied hop bit and gained one that matches
# nothing. It must also fail on a listed driver with a load: the top's
# parasitics lose the net of cmd_data[8], and a wider entry takes that bit in.
FAULT_LIST_DIR = $(CHECKS)/fault/flat_timing_list
FAULT_LOAD_DIR = $(CHECKS)/fault/flat_timing_load

flat-timing-list-fault:
	@mkdir -p $(FAULT_LIST_DIR) $(FAULT_LOAD_DIR)/dru_top/layout $(FAULT_LOAD_DIR)/dru_top/parasitics
	@grep -v -e '^driver both 1 ahb_htrans' -e '^hop ' $(FLAT_EXPECTED) > $(FAULT_LIST_DIR)/expected.txt
	@echo 'driver abstract 1 scan_in\[0\] stale entry for a port that has parasitics' >> $(FAULT_LIST_DIR)/expected.txt
	@echo 'driver abstract some scan_in\[1\] stale entry of free count' >> $(FAULT_LIST_DIR)/expected.txt
	@if $(MAKE) --no-print-directory flat-timing-fault-session FAULT_SESSION_DIR=$(FAULT_LIST_DIR) \
	  FLAT_EXPECTED=$(FAULT_LIST_DIR)/expected.txt; then \
	  echo "flat-timing passed on an expected list with missing and stale entries"; exit 1; fi
	@grep -q "^FAIL driver ahb_htrans\[0\] is not on the expected list" $(FAULT_LIST_DIR)/abstract.ss.txt
	@grep -q "^FAIL hop top>A0:feed_in_hop\[3\] is not on the expected list" $(FAULT_LIST_DIR)/abstract.ss.txt
	@grep -q "^FAIL expected driver scan_in.* matches 0, the list gives 1" $(FAULT_LIST_DIR)/abstract.ss.txt
	@grep -q "^FAIL expected driver scan_in.* matches 0, the list gives some" $(FAULT_LIST_DIR)/abstract.ss.txt
	@grep -v '^driver both 6 cmd_data' $(FLAT_EXPECTED) > $(FAULT_LOAD_DIR)/expected.txt
	@echo 'driver both 7 cmd_data\[([2-7]|8)\] bit 8 is read and has lost its parasitics' >> $(FAULT_LOAD_DIR)/expected.txt
	@ln -sf $(abspath $(FLAT_TOP_OUT))/layout/final.v $(FAULT_LOAD_DIR)/dru_top/layout/final.v
	@net=$$(awk '$$2 == "cmd_data[8]" {print $$1; exit}' $(FLAT_TOP_OUT)/parasitics/SS.spef); \
	  awk -v net="$$net" '$$1 == "*D_NET" && $$2 == net {skip = 1} !skip {print} $$1 == "*END" {skip = 0}' \
	  $(FLAT_TOP_OUT)/parasitics/SS.spef > $(FAULT_LOAD_DIR)/dru_top/parasitics/SS.spef
	@if $(MAKE) --no-print-directory flat-timing-fault-session FAULT_SESSION_DIR=$(FAULT_LOAD_DIR) \
	  FLAT_EXPECTED=$(FAULT_LOAD_DIR)/expected.txt FLAT_TOP_OUT=$(FAULT_LOAD_DIR)/dru_top; then \
	  echo "flat-timing passed on a listed driver that has a load"; exit 1; fi
	@grep -q "^FAIL listed driver cmd_data\[8\] drives a load but has no parasitics" $(FAULT_LOAD_DIR)/abstract.ss.txt
	@echo "flat-timing failed on missing and stale entries of its expected list and on a listed driver with a load, as it must"

.PHONY: flat-timing-fault-session
flat-timing-fault-session:
	$(call timing_session,abstract,SS,$(FAULT_SESSION_DIR),)

# PHYSICAL TARGETS
TARGET_LANE_DB ?= $(BUILD)/dru_lane/final/dru_lane.odb
TARGET_TOP_DB ?= $(BUILD)/dru_top/final/dru_top.odb
TARGET_LIMITS = SLVT_MAX_PCT=28 HOLD_BUFFER_MAX_PCT=8 UTILIZATION_TARGET=58 CHANNEL_MAX=10 PIN_OFFSET_MAX_TRACKS=1 LANES=$(LANES)

define target_session
	@mkdir -p $(CHECKS)/targets
	@rm -f $(CHECKS)/targets/$(3).txt
	@echo "targets: $(1) $(2)"
	@$(TARGET_LIMITS) $(4) LEVEL=$(1) INPUT_DB=$(2) SUMMARY=$(CHECKS)/targets/$(3).txt \
	  openroad -no_splash -exit -threads 1 flow/targets.tcl > $(CHECKS)/targets/$(3).log 2>&1; \
	  status=$$?; cat $(CHECKS)/targets/$(3).txt 2>/dev/null || tail -5 $(CHECKS)/targets/$(3).log; exit $$status
endef

targets:
	@status=0; \
	$(MAKE) --no-print-directory targets-dru_lane || status=1; \
	$(MAKE) --no-print-directory targets-dru_top || status=1; \
	exit $$status

.PHONY: targets-dru_lane targets-dru_top
targets-dru_lane:
	$(call target_session,dru_lane,$(TARGET_LANE_DB),dru_lane)

targets-dru_top:
	$(call target_session,dru_top,$(TARGET_TOP_DB),dru_top)

# The top check must fail on a top whose last lane of row B moved 12 um east
# and two M4 tracks north, and the lane check with no hold buffers allowed.
targets-fault:
	@mkdir -p $(CHECKS)/fault
	@INPUT_DB=$(TARGET_TOP_DB) FAULTY_DB=$(CHECKS)/fault/dru_top.odb LANE_ROW=1 LANE_POSITION=last \
	  MOVE_X=12 MOVE_Y=0.096 openroad -no_splash -exit -threads 1 flow/move_lane.tcl > $(CHECKS)/fault/move_lane.log 2>&1 \
	  || { tail -5 $(CHECKS)/fault/move_lane.log; exit 1; }
	@if $(MAKE) --no-print-directory targets-moved-lane; then \
	  echo "targets passed a moved lane"; exit 1; fi
	@grep -q "^FAIL channel" $(CHECKS)/targets/fault_dru_top.txt
	@grep -q "^FAIL .* tracks from" $(CHECKS)/targets/fault_dru_top.txt
	@echo "targets failed on the moved lane, as they must"
	@if $(MAKE) --no-print-directory targets-no-hold-buffers; then \
	  echo "targets passed a lane against a hold-buffer bound of 0%"; exit 1; fi
	@grep -q "^FAIL hold buffers" $(CHECKS)/targets/fault_dru_lane.txt
	@echo "targets failed on the lane with no hold buffers allowed, as they must"
	@if $(MAKE) --no-print-directory targets-other-utilization; then \
	  echo "targets passed a lane against a utilization target of 65%"; exit 1; fi
	@grep -q "^FAIL utilization" $(CHECKS)/targets/fault_utilization.txt
	@echo "targets failed on the lane against a utilization target of 65%, as they must"

.PHONY: targets-moved-lane targets-no-hold-buffers targets-other-utilization
targets-moved-lane:
	$(call target_session,dru_top,$(CHECKS)/fault/dru_top.odb,fault_dru_top)

targets-no-hold-buffers:
	$(call target_session,dru_lane,$(TARGET_LANE_DB),fault_dru_lane,HOLD_BUFFER_MAX_PCT=0)

targets-other-utilization:
	$(call target_session,dru_lane,$(TARGET_LANE_DB),fault_utilization,UTILIZATION_TARGET=65)

# IR DROP SPLIT
# The specification's 2% static drop per rail is shared by the levels, whose
# own shares stand in their limits files.
IR_TOTAL_MAX_PCT = 2.0
ir_split = python3 flow/ir_split.py --lane-report $(1) --top-report $(2) \
  --lane-limits signoff/dru_lane.limits.toml --top-limits signoff/dru_top.limits.toml --total $(IR_TOTAL_MAX_PCT)

ir-split:
	$(call ir_split,$(SIGNOFF_OUT)/dru_lane/report.json,$(SIGNOFF_OUT)/dru_top/report.json)

# The split must pass on drops inside both shares and fail on a top over its
# share and on a report without the figure.
ir-split-fault:
	@mkdir -p $(CHECKS)/fault
	@echo '{"figures": {"ir_drop_pct": 0.4}}' > $(CHECKS)/fault/ir_lane.json
	@echo '{"figures": {"ir_drop_pct": 1.2}}' > $(CHECKS)/fault/ir_top.json
	@echo '{"figures": {"ir_drop_pct": 1.6}}' > $(CHECKS)/fault/ir_top_over.json
	@echo '{"figures": {}}' > $(CHECKS)/fault/ir_top_missing.json
	$(call ir_split,$(CHECKS)/fault/ir_lane.json,$(CHECKS)/fault/ir_top.json)
	@if $(call ir_split,$(CHECKS)/fault/ir_lane.json,$(CHECKS)/fault/ir_top_over.json); then \
	  echo "ir-split passed a top over its share"; exit 1; fi
	@if $(call ir_split,$(CHECKS)/fault/ir_lane.json,$(CHECKS)/fault/ir_top_missing.json); then \
	  echo "ir-split passed a report without ir_drop_pct"; exit 1; fi
	@echo "ir-split failed on both bad reports, as it must"

# SRAM CLOCKS
# Each SRAM's clock must arrive no later than the earliest clock of the flops
# that drive its inputs, at SS and FF. The final stage's extraction is read
# for every corner, as in flow/final.tcl, unless a corner is given its own
# (SRAM_CLOCK_SPEF_SS, SRAM_CLOCK_SPEF_FF). An earlier stage is judged on
# estimates, from its global routes once it has them, for a trial of the
# clock tree. On a release 1.1 build's global route stage, the estimate from
# its routes put the SRAMs 0.8 to 37.2 ps after their sources at SS, near the
# extraction's 1.4 to 34.6 ps, and the placement estimate 7.4 to 81.3 ps
# (scratch run of 2026-12-23).
SRAM_CLOCK_STAGE ?= final
SRAM_CLOCK_DB ?= $(BUILD)/dru_top/$(SRAM_CLOCK_STAGE)/dru_top.odb
SRAM_CLOCK_PARASITICS ?= $(if $(filter final,$(SRAM_CLOCK_STAGE)),extracted,$(if $(filter cts,$(SRAM_CLOCK_STAGE)),placement,global_routing))
SRAM_CLOCK_SPEF ?= $(BUILD)/dru_top/final/dru_top.spef
SRAM_CLOCK_DIR ?= $(CHECKS)/sram_clocks
SRAM_COUNT = 10

define sram_clock_session
	@mkdir -p $(2)
	@rm -f $(2)/sram_clocks.$(call lower,$(1)).txt $(2)/sram_clocks.$(call lower,$(1)).tsv
	@echo "sram-clocks: $(SRAM_CLOCK_DB) at $(1), $(SRAM_CLOCK_PARASITICS) parasitics"
	@LEVEL=dru_top CORNER=$(1) CORNERS=$(1) VT_TAGS="$(PLACE_VT_TAGS)" MACRO_LEFS="$(dru_top_MACRO_LEFS)" \
	  MACRO_LIBS_$(1)="$(FAKERAM_LIBS) $(FLAT_LANE_VIEWS)/dru_lane_$(call lower,$(1)).lib" \
	  INPUT_DB=$(SRAM_CLOCK_DB) PARASITICS=$(SRAM_CLOCK_PARASITICS) SPEF=$(3) SDC=constraints/dru_top.func.sdc \
	  SRAM_COUNT=$(SRAM_COUNT) OUT_DIR=$(2) \
	  openroad -no_splash -exit -threads 1 flow/sram_clocks.tcl > $(2)/sram_clocks.$(call lower,$(1)).log 2>&1; \
	  status=$$?; grep -v '^path ' $(2)/sram_clocks.$(call lower,$(1)).txt 2>/dev/null \
	  || tail -5 $(2)/sram_clocks.$(call lower,$(1)).log; exit $$status
endef

# Both corners report before the target fails, and their rows are joined in
# one table.
sram-clocks:
	@status=0; \
	$(MAKE) --no-print-directory sram-clocks-SS || status=1; \
	$(MAKE) --no-print-directory sram-clocks-FF || status=1; \
	{ cat $(SRAM_CLOCK_DIR)/sram_clocks.ss.tsv; tail -n +2 $(SRAM_CLOCK_DIR)/sram_clocks.ff.tsv; } \
	  > $(SRAM_CLOCK_DIR)/sram_clocks.tsv 2>/dev/null || status=1; \
	echo "sram-clocks table: $(SRAM_CLOCK_DIR)/sram_clocks.tsv"; \
	exit $$status

.PHONY: sram-clocks sram-clocks-SS sram-clocks-FF sram-clocks-fault sram-clocks-no-spef sram-clocks-no-routes
sram-clocks-SS sram-clocks-FF: sram-clocks-%:
	$(call sram_clock_session,$*,$(SRAM_CLOCK_DIR),$(or $(SRAM_CLOCK_SPEF_$*),$(SRAM_CLOCK_SPEF)))

# The check must fail when the extraction it is told to read is missing, and
# on a tree-stage database that holds no global routes.
sram-clocks-fault:
	@if $(MAKE) --no-print-directory sram-clocks-no-spef SRAM_CLOCK_PARASITICS=extracted; then \
	  echo "sram-clocks passed without its parasitics"; exit 1; fi
	@grep -q "^FAIL missing parasitics" $(CHECKS)/fault/sram_clocks/sram_clocks.ss.txt
	@echo "sram-clocks failed without its parasitics, as it must"
	@if $(MAKE) --no-print-directory sram-clocks-no-routes SRAM_CLOCK_STAGE=cts SRAM_CLOCK_PARASITICS=global_routing; then \
	  echo "sram-clocks passed on global-route estimates without global routes"; exit 1; fi
	@grep -q "^FAIL no global routes" $(CHECKS)/fault/sram_clocks_routes/sram_clocks.ss.txt
	@echo "sram-clocks failed on a tree-stage database without global routes, as it must"

sram-clocks-no-spef:
	$(call sram_clock_session,SS,$(CHECKS)/fault/sram_clocks,$(CHECKS)/fault/sram_clocks/missing.spef)

sram-clocks-no-routes:
	$(call sram_clock_session,SS,$(CHECKS)/fault/sram_clocks_routes,)

# THRESHOLD SWAP
# One round of the swap on a failing path through five RVT cells must move
# each cell one step and count five (tests/flow/threshold_swap.tcl). The
# fault target runs the test on the round without its once-a-round rule,
# which moves the buffers two steps, and must see it fail.
.PHONY: threshold-swap-test threshold-swap-fault
threshold-swap-test:
	@mkdir -p $(CHECKS)/threshold_swap
	@PLATFORM_DIR=$(PLATFORM_DIR) SWAP_PROC=flow/threshold_swap.tcl openroad -no_splash -exit -threads 1 \
	  tests/flow/threshold_swap.tcl > $(CHECKS)/threshold_swap/test.log 2>&1; \
	  status=$$?; grep -A4 "^threshold swap test" $(CHECKS)/threshold_swap/test.log || tail -5 $(CHECKS)/threshold_swap/test.log; \
	  exit $$status

threshold-swap-fault:
	@mkdir -p $(CHECKS)/fault/threshold_swap
	@sed 's/ || \[dict exists \$$seen \$$inst\]//' flow/threshold_swap.tcl > $(CHECKS)/fault/threshold_swap/round.tcl
	@if grep -q 'dict exists' $(CHECKS)/fault/threshold_swap/round.tcl; then \
	  echo "the fault round still holds the once-a-round rule"; exit 1; fi
	@if PLATFORM_DIR=$(PLATFORM_DIR) SWAP_PROC=$(CHECKS)/fault/threshold_swap/round.tcl openroad -no_splash -exit -threads 1 \
	  tests/flow/threshold_swap.tcl > $(CHECKS)/fault/threshold_swap/test.log 2>&1; then \
	  echo "the threshold swap test passed on a round that moves cells twice"; exit 1; fi
	@grep -A4 "^threshold swap test FAILED" $(CHECKS)/fault/threshold_swap/test.log
	@echo "the threshold swap test failed on a round that moves cells twice, as it must"
