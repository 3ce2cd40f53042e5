source flow/kit.tcl
source flow/procs.tcl
source flow/clock_spine.tcl
source flow/placement.tcl

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl

# SETTINGS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* TIE*}
set clock_bottom [expr {[info exists ::env(CLOCK_BOTTOM_LAYER)] ? $::env(CLOCK_BOTTOM_LAYER) : "M4"}]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock $clock_bottom-$::env(TOP_LAYER)

# The lower layers lose the capacity that the cells' pins and the rails take.
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(TOP_LAYER) $::env(GRT_ADJUST_UPPER)

# GLOBAL ROUTE
# With GRT_ALLOW_CONGESTION, overflow left after the given iterations goes on
# to detailed routing, which reports what it cannot mend.
set congestion_args {}
if {$::env(GRT_ALLOW_CONGESTION)} {
  set congestion_args -allow_congestion
}
global_route -congestion_iterations $::env(GRT_ITERATIONS) {*}$congestion_args \
  -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $::env(STAGE_DIR)/[expr {$::env(CLOCK_REBALANCE) ? "routed_tree" : "routed"}]

# CLOCK BALANCE ON ROUTED CLOCK NETS
# At the top, the tree stage balances on estimated clock wires, which ran 50
# ps (lane pins) to 120 ps (the latest register groups) faster and far more
# even than the global routes (run P8). The early register groups are raised
# and the register trees aligned to the lanes again, on global-route
# parasitics, before any data repair.
if {$::env(CLOCK_REBALANCE)} {
  hold_clock_nets 0
  source flow/clock_spine.tcl
  set ::clock_parasitics -global_routing
  set block [ord::get_db_block]
  set port_net [[$block findBTerm core_clk] getNet]
  set lane_clocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dru_lane"} {
      lappend lane_clocks [$inst findITerm core_clk]
    }
  }
  # The port's one load is the buffer beside it (clock_spine.tcl).
  set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $port_loads] != 1 || ![llength $lane_clocks]} {
    error "[llength $port_loads] loads on the clock port and [llength $lane_clocks] lanes, not one buffer and lanes"
  }
  set root_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
  set lane_liberty [lsearch -inline $::env(MACRO_LIBS_SS) *dru_lane*]
  set internal [lane_internal_latency $lane_liberty]
  report_clock_balance $port_net $lane_clocks $internal $::env(STAGE_DIR)/clock_balance_before.rpt
  global_route -start_incremental
  # The legalizer must have its grid before a buffer goes in: insert_buffer
  # on a single load stops with a floating point exception without it.
  legalize
  set target {}
  for {set round 0} {$round < 2} {incr round} {
    set target [raise_early_groups $port_net $::env(BALANCE_FRACTION) $::env(BALANCE_WINDOW) $::env(BALANCE_STEP) $::env(BALANCE_BUFFER) $target]
    legalize
    estimate_parasitics -global_routing
  }
  # The SRAMs are set again on the routed clock wires (flow/sram_lead.tcl).
  if {[llength [clock_buffers sram_clock_buffer]]} {
    source flow/sram_lead.tcl
    lead_sram_clocks -global_routing 6 1
    legalize
  }
  align_lanes $root_net $lane_clocks $internal $::env(ALIGN_FRACTION) 14 BUFx12f_ASAP7_75t_SL
  legalize
  hold_clock_nets 1
  # The rest of the stage runs in a session of its own on the balanced
  # database: global routing again, and timing repair with the port budgets
  # taken from the new clock arrivals. A buffer that the alignment took out
  # leaves this session's parasitics unusable for repair (EST-0104).
  write_db $::env(STAGE_DIR)/balanced.odb
  set ::env(INPUT_DB) $::env(STAGE_DIR)/balanced.odb
  set ::env(CLOCK_REBALANCE) 0
  set ::env(CLOCK_BALANCE_REPORT) 1
  exec openroad -no_splash -exit -threads $::env(NUM_THREADS) flow/global_route.tcl >@ stdout 2>@ stderr
  exit
}

# The balance on the global routes of the balanced tree.
if {[info exists ::env(CLOCK_BALANCE_REPORT)] && $::env(CLOCK_BALANCE_REPORT)} {
  source flow/clock_spine.tcl
  set block [ord::get_db_block]
  set lane_clocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dru_lane"} {
      lappend lane_clocks [$inst findITerm core_clk]
    }
  }
  set internal [lane_internal_latency [lsearch -inline $::env(MACRO_LIBS_SS) *dru_lane*]]
  report_clock_balance [[$block findBTerm core_clk] getNet] $lane_clocks $internal $::env(STAGE_DIR)/clock_balance.rpt
}

# TIMING REPAIR
# Repair against routed parasitics, rerouting only the nets that it changes.
global_route -start_incremental

repair_design_scan_free
set failing [sta::endpoint_violation_count max]
set percent [expr {min(100, max(1, int(ceil(100.0 * $::env(REPAIR_ENDPOINTS) / max($failing, 1)))))}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $percent -max_passes $::env(REPAIR_PASSES) -verbose
set lane_pins [lane_hold_margin 8]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_passes $::env(REPAIR_PASSES) -verbose
if {[llength $lane_pins]} {
  unset_clock_uncertainty -hold $lane_pins
}
if {$::env(HOLD_MEND)} {
  source flow/hold_mend.tcl
  mend_hold $::env(HOLD_MARGIN) BUFx2_ASAP7_75t_R 11 25 $::env(SETUP_MARGIN) 6
}
legalize
global_route -end_incremental {*}$congestion_args -congestion_report_file $::env(STAGE_DIR)/congestion_repair.rpt
check_placement -verbose

set slvt_share [slvt_share]
if {$slvt_share > $::env(SLVT_MAX_PCT)} {
  error [format "SLVT is %.1f%% of cells, above %s%%" $slvt_share $::env(SLVT_MAX_PCT)]
}

# FILL
# Fillers go in ahead of detailed routing so that the router sees every rail.
# Each threshold voltage has its own implant, so each gets its own fillers.
set fillers {}
foreach vt $::env(VT_TAGS) {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose

global_connect
estimate_parasitics -global_routing
report_stage $::env(STAGE_DIR)
write_db $::env(STAGE_DIR)/$::env(LEVEL).odb
