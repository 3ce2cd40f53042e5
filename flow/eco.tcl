source flow/kit.tcl
source flow/procs.tcl

read_db $::env(INPUT_DB)

# ROUTED TIMING
# Parasitics are extracted as the sign-off command extracts them, with the
# kit's via resistances, and read back for each corner. The constraints come
# after them, so that the port budgets count from the extracted clock.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(STAGE_DIR)/routed.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Slacks are read from a path search. After swaps the timer's running worst
# slack kept an endpoint that no path search finds: it read -1214.8 ps where
# the next stage read +5.7 ps on the same database (run P18).
proc path_slack {delay} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "no constrained $delay path"
  }
  return [get_property $path slack]
}

set before_setup [path_slack max]
set before_hold [path_slack min]
puts [format "before: setup %.1f ps, hold %.1f ps" $before_setup $before_hold]

# THRESHOLD SWAP
# A cell and its faster flavour share footprint and pins, so a swap on the
# routed block changes no wire (flow/threshold_swap.tcl).
source flow/threshold_swap.tcl
set block [ord::get_db_block]
set swapped {}
for {set round 0} {$round < $::env(SWAP_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count $::env(SWAP_PATHS) -slack_max $::env(SETUP_MARGIN) -sort_by_slack]
  if {![llength $paths]} {
    break
  }
  set moved [threshold_swap_round $paths $::env(HOLD_GUARD)]
  lappend swapped {*}$moved
  puts [format "round %d: %d cells swapped, setup %.1f ps, hold %.1f ps" $round [llength $moved] [path_slack max] [path_slack min]]
  if {![llength $moved]} {
    break
  }
}

set slvt_share [slvt_share]
if {$slvt_share > $::env(SLVT_MAX_PCT)} {
  error [format "SLVT is %.1f%% of cells, above %s%%" $slvt_share $::env(SLVT_MAX_PCT)]
}
set hold [path_slack min]
if {$hold < min(0.0, $before_hold)} {
  error [format "the swaps broke hold: %.1f ps" $hold]
}

set summary [open $::env(STAGE_DIR)/summary.txt w]
set swapped [lsort -unique $swapped]
puts $summary "eco_swaps [llength $swapped]"
puts $summary [format "setup_wns_ps %.1f" [path_slack max]]
puts $summary [format "hold_wns_ps %.1f" $hold]
close $summary

# Extraction drops the router's patches from the database in hand, so the
# swaps go onto a fresh copy of the routed database in a session of their own.
set list [open $::env(STAGE_DIR)/swaps.txt w]
foreach inst [$block getInsts] {
  if {[$inst getName] in $swapped} {
    puts $list "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $list
exec openroad -no_splash -exit -threads 1 flow/eco_apply.tcl >@ stdout 2>@ stderr
