# SIMULATION CHECKS
.PHONY: scan-shift scan-shift-lane scan-shift-fault scan-length-fault scan-description-fault xprop xprop-fault rate-tests \
  error-row-fault

SIMS = $(BUILD)/sims
LANES ?= 10
SIM_THREADS ?= 3
LANE_DB ?= $(BUILD)/dru_lane/final/dru_lane.odb
TOP_DB ?= $(BUILD)/dru_top/final/dru_top.odb
LANE_NETLIST ?= $(BUILD)/dru_lane/synth/dru_lane.v
TOP_NETLIST ?= $(BUILD)/dru_top/synth/dru_top.v

sim_env = PLATFORM_DIR=$(PLATFORM_DIR) SIM_THREADS=$(SIM_THREADS) LANES=$(LANES)

# SCAN SHIFT
# Netlists are written from the databases as they would be handed off, so the
# check also covers what write_verilog makes of the stitched chains. They are
# written on every run, since the database path can change between runs.
define write_netlist
	@mkdir -p $(dir $(2))
	INPUT_DB=$(1) NETLIST=$(2) openroad -no_splash -exit -threads 1 $(3) > $(basename $(2)).log 2>&1 \
	  || { tail -20 $(basename $(2)).log; echo "scan shift FAIL: cannot write a netlist from $(1)"; exit 1; }
endef

# Each level's scan chain description is written from its netlist, the top's
# with the lane's, and the shift reads it back and fails where they disagree.
# Arguments: folder, module, netlists.
describe_chains = mkdir -p $(dir $(2)) && $(sim_env) python3 tests/scan/scan_chains.py describe --top $(1) \
  --description $(2) $(addprefix --netlist ,$(3))
scan_level = $(call describe_chains,$(2),$(1)/$(2)_scan_chains.txt,$(3)) \
  && $(sim_env) tests/scan/scan_shift.sh $(1) $(2) $(1)/$(2)_scan_chains.txt $(3)

scan-shift: $(LANE_DB) $(TOP_DB)
	$(call write_netlist,$(LANE_DB),$(SIMS)/scan/dru_lane.v,tests/scan/write_netlist.tcl)
	$(call write_netlist,$(TOP_DB),$(SIMS)/scan/dru_top.v,tests/scan/write_netlist.tcl)
	$(call scan_level,$(SIMS)/scan/lane,dru_lane,$(SIMS)/scan/dru_lane.v); \
	  lane=$$?; \
	  $(call scan_level,$(SIMS)/scan/top,dru_top,$(SIMS)/scan/dru_top.v $(SIMS)/scan/dru_lane.v); \
	  top=$$?; \
	  [ $$lane -eq 0 ] && [ $$top -eq 0 ]

# The lane alone, for the landing checks.
scan-shift-lane: $(LANE_DB)
	$(call write_netlist,$(LANE_DB),$(SIMS)/scan/dru_lane.v,tests/scan/write_netlist.tcl)
	$(call scan_level,$(SIMS)/scan/lane,dru_lane,$(SIMS)/scan/dru_lane.v)

# The check must fail on a lane whose first clock gate ignores scan_en, which
# only the simulation can see, and on a lane with one flop bypassed, which
# shortens its chain. Both faults go into a lane that passes as it is, so
# that each failure comes from its fault alone.
scan-shift-fault: $(LANE_DB)
	$(call write_netlist,$(LANE_DB),$(SIMS)/scan_fault/clean.v,tests/scan/write_netlist.tcl)
	$(call scan_level,$(SIMS)/scan_fault/clean,dru_lane,$(SIMS)/scan_fault/clean.v) \
	  || { echo "scan shift fault runs need a lane that passes"; exit 1; }
	$(call write_netlist,$(LANE_DB),$(SIMS)/scan_fault/gate.v,tests/scan/fault_clock_gate.tcl)
	if $(call scan_level,$(SIMS)/scan_fault/gate,dru_lane,$(SIMS)/scan_fault/gate.v); then \
	  echo "scan shift passed a clock gate closed in shift"; exit 1; fi
	@echo "scan shift failed on the closed clock gate, as it must"
	$(call write_netlist,$(LANE_DB),$(SIMS)/scan_fault/bypass.v,tests/scan/fault_bypass.tcl)
	if $(call scan_level,$(SIMS)/scan_fault/bypass,dru_lane,$(SIMS)/scan_fault/bypass.v); then \
	  echo "scan shift passed a chain one flop short"; exit 1; fi
	@echo "scan shift failed on the bypassed flop, as it must"

# The check must fail on a top whose first core chain of its own takes in
# flops of the next until it is one flop longer than the lanes' longest
# chain. The splice keeps every port and net of both chains connected and
# goes into a top that passes as it is, so the failure comes from the
# length alone.
SCAN_LENGTH = $(SIMS)/scan_length
scan-length-fault: export DESCRIPTION = $(SCAN_LENGTH)/clean/dru_top_scan_chains.txt
scan-length-fault: $(LANE_DB) $(TOP_DB)
	$(call write_netlist,$(LANE_DB),$(SCAN_LENGTH)/dru_lane.v,tests/scan/write_netlist.tcl)
	$(call write_netlist,$(TOP_DB),$(SCAN_LENGTH)/clean.v,tests/scan/write_netlist.tcl)
	$(call scan_level,$(SCAN_LENGTH)/clean,dru_top,$(SCAN_LENGTH)/clean.v $(SCAN_LENGTH)/dru_lane.v) \
	  || { echo "scan length fault runs need a top that passes"; exit 1; }
	$(call write_netlist,$(TOP_DB),$(SCAN_LENGTH)/long.v,tests/scan/fault_long_chain.tcl)
	cat $(SCAN_LENGTH)/long.log
	if $(call scan_level,$(SCAN_LENGTH)/long,dru_top,$(SCAN_LENGTH)/long.v $(SCAN_LENGTH)/dru_lane.v) \
	  > $(SCAN_LENGTH)/long/shift.log 2>&1; then \
	  echo "scan shift passed a top chain longer than the lanes' longest"; exit 1; fi
	grep "longer than the lanes' longest" $(SCAN_LENGTH)/long/shift.log
	grep -q "^chain $$(awk '/ takes / { print $$2 }' $(SCAN_LENGTH)/long.log) .*longer than" $(SCAN_LENGTH)/long/shift.log
	@echo "scan shift failed on the long top chain, as it must"

# The check must fail on a description with two flops swapped, with one
# flop's inversion flipped, and with a lane chain given the wrong lane
# instance. Each fault must be found as exactly the records it changed.
SCAN_DESCRIPTION = $(SIMS)/scan_description
define expect_description_failure
	python3 tests/scan/fault_description.py $(1) $(SCAN_DESCRIPTION)/$(2)_scan_chains.txt $(SCAN_DESCRIPTION)/$(1).txt
	if $(sim_env) tests/scan/scan_shift.sh $(SCAN_DESCRIPTION)/$(1) $(2) $(SCAN_DESCRIPTION)/$(1).txt $(3) \
	  > $(SCAN_DESCRIPTION)/$(1).log 2>&1; then \
	  echo "scan shift passed a description with $(4)"; exit 1; fi
	grep "description has" $(SCAN_DESCRIPTION)/$(1).log
	test "$$(grep -c 'description has' $(SCAN_DESCRIPTION)/$(1).log)" -eq $(5)
	@echo "scan shift failed on the description with $(4), as it must"
endef

scan-description-fault: $(LANE_DB) $(TOP_DB)
	$(call write_netlist,$(LANE_DB),$(SCAN_DESCRIPTION)/dru_lane.v,tests/scan/write_netlist.tcl)
	$(call write_netlist,$(TOP_DB),$(SCAN_DESCRIPTION)/dru_top.v,tests/scan/write_netlist.tcl)
	$(call describe_chains,dru_lane,$(SCAN_DESCRIPTION)/dru_lane_scan_chains.txt,$(SCAN_DESCRIPTION)/dru_lane.v)
	$(call describe_chains,dru_top,$(SCAN_DESCRIPTION)/dru_top_scan_chains.txt,$(SCAN_DESCRIPTION)/dru_top.v $(SCAN_DESCRIPTION)/dru_lane.v)
	$(call expect_description_failure,swap,dru_lane,$(SCAN_DESCRIPTION)/dru_lane.v,two flops swapped,2)
	$(call expect_description_failure,flip,dru_lane,$(SCAN_DESCRIPTION)/dru_lane.v,an inversion flipped,1)
	$(call expect_description_failure,passage,dru_top,$(SCAN_DESCRIPTION)/dru_top.v $(SCAN_DESCRIPTION)/dru_lane.v,a lane chain through another lane,1)

# FOUR-STATE RESET
xprop: $(LANE_NETLIST) $(TOP_NETLIST)
	$(sim_env) tests/xprop/xprop.sh $(SIMS)/xprop/lane dru_lane $(LANE_NETLIST); \
	  lane=$$?; \
	  $(sim_env) tests/xprop/xprop.sh $(SIMS)/xprop/top dru_top $(TOP_NETLIST) $(LANE_NETLIST); \
	  top=$$?; \
	  [ $$lane -eq 0 ] && [ $$top -eq 0 ]

# The check must fail on a lane whose ret_out_valid flop keeps its power-up
# value through reset, and pass on the same lane as it is.
xprop-fault: $(LANE_NETLIST)
	@mkdir -p $(SIMS)/xprop_fault
	$(sim_env) tests/xprop/xprop.sh $(SIMS)/xprop_fault/clean dru_lane $(LANE_NETLIST) \
	  || { echo "xprop fault runs need a lane that passes"; exit 1; }
	python3 tests/xprop/drop_reset.py $(LANE_NETLIST) ret_out_valid $(SIMS)/xprop_fault/dru_lane.v
	if $(sim_env) tests/xprop/xprop.sh $(SIMS)/xprop_fault/lane dru_lane $(SIMS)/xprop_fault/dru_lane.v; then \
	  echo "xprop passed an output flop without reset"; exit 1; fi
	@echo "xprop failed on the output flop without reset, as it must"

# RATE AT OTHER LANE COUNTS
# Sign-off runs the top bench at the design's 10 lanes. The rate runs are
# repeated here at the largest count, where the stream bound is the metadata
# SRAMs' 5.1 cycles a tile and a fallback run's is the holding SRAM's 6. The
# runs planes_rate and modes_rate are run only here, since sign-off's list of
# bench runs is full. A run that misses its bound and stands in the list of
# expected misses is reported with its figure and passes the step.
RATE_LANES ?= 16
RATE_TESTS ?= stream_rate mixed_rate fallback_rate planes_rate modes_rate
RATE_MISSES ?= tests/bench/rate_misses.txt

rate-tests:
	SIM_THREADS=$(SIM_THREADS) RATE_MISSES=$(abspath $(RATE_MISSES)) \
	  tests/bench/bench_lanes.sh $(SIMS)/rate/lanes$(RATE_LANES) $(RATE_LANES) $(RATE_TESTS)

# ERROR ROW FAULT
# The ecc run must fail on a dispatch that gives the ECC error of an uncompressed source's later
# piece to the other row's tile table as well, in either row.
error-row-fault:
	SIM_THREADS=$(SIM_THREADS) tests/bench/error_row_fault.sh $(SIMS)/error_row_fault
