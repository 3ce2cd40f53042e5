source flow/kit.tcl
source flow/procs.tcl
source flow/placement.tcl

read_db $::env(INPUT_DB)
read_constraints $::env(SDC)
source $platform/setRC.tcl

# SETTINGS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* TIE*}
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design_scan_free

# SETUP REPAIR
# Repair works on the worst endpoints only, as many as the budget allows,
# because a level that misses by hundreds of picoseconds on thousands of
# endpoints kept it busy for over 20 minutes. SLVT is allowed from the start
# and its share checked afterwards. Released for a second round, it was never
# used, because the resizer keeps the cell set of its first call.
set failing [sta::endpoint_violation_count max]
set percent [expr {min(100, max(1, int(ceil(100.0 * $::env(REPAIR_ENDPOINTS) / max($failing, 1)))))}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $percent -max_passes $::env(REPAIR_PASSES) -verbose

set slvt_share [slvt_share]
puts [format "SLVT share %.1f%% of cells" $slvt_share]
if {$slvt_share > $::env(SLVT_MAX_PCT)} {
  error [format "SLVT is %.1f%% of cells, above %s%%" $slvt_share $::env(SLVT_MAX_PCT)]
}

# HOLD REPAIR
# The tree stage clocks each SRAM ahead of the flops that feed it and repairs
# what hold is left with real clocks. Ideal clocks put every pin at the same
# time, so the SRAM clock pins are seen early by a negative latency for this
# repair alone, and no hold buffer goes onto an SRAM input for a skew that
# the tree removes.
set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
if {[llength $srams]} {
  set sram_clocks [get_pins -of_objects $srams -filter "name == clk"]
  set sram_inputs [get_pins -of_objects $srams -filter "direction == input && name != clk"]
  set_clock_latency [expr {-$::env(SRAM_IDEAL_LEAD)}] $sram_clocks
}
repair_timing -hold -max_passes $::env(REPAIR_PASSES) -verbose
if {[llength $srams]} {
  report_checks -path_delay min -to $sram_inputs -group_path_count 10 -digits 1 > $::env(STAGE_DIR)/sram_hold.rpt
  unset_clock_latency $sram_clocks
}

# DETAILED PLACEMENT
legalize
mirror_cells
check_placement -verbose

global_connect
estimate_parasitics -placement
report_stage $::env(STAGE_DIR)
write_db $::env(STAGE_DIR)/$::env(LEVEL).odb
