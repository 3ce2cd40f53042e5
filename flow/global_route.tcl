source flow/kit.tcl
source flow/procs.tcl

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl

# SETTINGS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* TIE*}
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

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
report_stage $::env(STAGE_DIR)/routed

# TIMING REPAIR
# Repair against routed parasitics, rerouting only the nets that it changes.
global_route -start_incremental
repair_design
set failing [sta::endpoint_violation_count max]
set percent [expr {min(100, max(1, int(ceil(100.0 * $::env(REPAIR_ENDPOINTS) / max($failing, 1)))))}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $percent -max_passes $::env(REPAIR_PASSES) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_passes $::env(REPAIR_PASSES) -verbose
if {$::env(HOLD_MEND)} {
  source flow/hold_mend.tcl
  mend_hold $::env(HOLD_MARGIN) BUFx2_ASAP7_75t_R 11 25 $::env(SETUP_MARGIN) 6
}
detailed_placement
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
