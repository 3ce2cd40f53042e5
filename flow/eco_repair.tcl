source flow/kit.tcl
source flow/procs.tcl
source flow/clock_spine.tcl

read_db $::env(INPUT_DB)

# ROUTED TIMING
# The swap stage's extraction still holds, since swaps change no wire. Nets
# that this stage adds or changes are estimated from their placement (see
# REPAIR).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* TIE*}
set clock_bottom [expr {[info exists ::env(CLOCK_BOTTOM_LAYER)] ? $::env(CLOCK_BOTTOM_LAYER) : "M4"}]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock $clock_bottom-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(TOP_LAYER) $::env(GRT_ADJUST_UPPER)

proc violations {} {
  return [format "setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
set before [violations]
set before_setup [sta::worst_slack -max]
puts "before: $before"

# NETS AND CELLS BEFORE
# Each net's pins and their cells' places, to find the wires that the repair
# makes stale, and each pin's access points. A cell resized in place keeps
# the wires on a pin whose new shapes still hold every old access point, so
# that a routed SRAM clock swap does not make the clock net above it stale.
# Where any new master made the net stale, such swaps had a 382 um clock net
# rerouted on lower layers, which moved its sinks by up to 22 ps (run P31:
# hold -13.9 ps at FF and both metadata SRAMs after their sources, where the
# repair had read +5.0 ps and a lead of 6.9 and 10.6 ps).
set block [ord::get_db_block]
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[$inst getOrient]"
  }
  return [lsort $pins]
}
proc access_points {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  set points {}
  foreach ap [$iterm getPrefAccessPoints] {
    lassign [$ap getPoint] ax ay
    lappend points [list [[$ap getLayer] getName] [expr {$x + $ax}] [expr {$y + $ay}]]
  }
  return $points
}
proc pin_holds {iterm points} {
  if {![llength $points]} {
    return 0
  }
  set shapes [$iterm getGeometries]
  foreach point $points {
    lassign $point layer x y
    set inside 0
    foreach shape $shapes {
      lassign $shape pin_layer box
      if {[$pin_layer getName] eq $layer && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set signatures [$net getName] [net_signature $net]
}
set pin_access [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set pin_access [$inst getName]/[[$iterm getMTerm] getName] [access_points $iterm]
    }
  }
}

# REPAIR
# Cells that the repair leaves as they were are locked around detailed
# placement, so that only new and resized cells move.
set swapped_srams {}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
hold_clock_nets 1
global_route -start_incremental

# Every net is estimated from its placement and the extraction then replaces
# those estimates, so that the repair re-estimates only the nets that it
# touches. Without an estimate the repair took a touched net as bare wire
# (EST-0027, wire load models): in run P22 it read +6.56 ps after six upsized
# buffers on the enable chain of the L2 write data gates, where the
# extraction of the routed result read -3.1 ps, since those buffers drive long
# wires whose delay upsizing does not shorten. The estimate comes after the
# filler removal and the incremental route's start, since the repair refuses
# to start on nets changed after it (EST-0104).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF)
}
set extracted [sta::worst_slack -max]
if {abs($extracted - $before_setup) > 0.01} {
  error [format "the extraction did not replace the estimates: setup %.2f ps, %.2f ps before" $extracted $before_setup]
}
# SRAM CLOCKS ON THE EXTRACTION (flow/sram_lead.tcl)
if {[info exists ::env(SRAM_ROUTED_ROOM)]} {
  source flow/sram_lead.tcl
  hold_clock_nets 0
  # An SRAM clock buffer takes only masters whose input pin holds the access
  # points of its routed wire, so that the clock net above it keeps its wire
  # (see NETS AND CELLS BEFORE). The buffers stay where they are and grow in
  # place, as resized fixed cells do below.
  proc input_wire_holds {driver} {
    global pin_access
    set key [$driver getName]/A
    return [expr {[dict exists $pin_access $key] && [pin_holds [$driver findITerm A] [dict get $pin_access $key]]}]
  }
  # SRAM SOURCES NEAR THE FLOOR
  # A register that feeds an SRAM and lies less than SRAM_SOURCE_ROOM ps above
  # the floor takes delay buffers on its clock pin, as registers under the
  # floor do, so that its SRAMs have that room between the floor and their
  # earliest source. In run P33 the earliest source of row 0's holding SRAMs
  # lay 2.1 ps under the floor and that of the staging SRAMs 2.3 ps above
  # it, no swap landed in between, and five SRAMs ended after their sources
  # at SS.
  if {[info exists ::env(SRAM_SOURCE_ROOM)]} {
    set clocks [core_register_clocks]
    set latest [tcl::mathfunc::max {*}[lmap entry $clocks {lindex $entry 1}]]
    set floor [expr {[lindex [later_lane $latest {}] 0] - $::env(SRAM_ROUTED_ROOM)}]
    set sources [dict create]
    foreach inst [$block getInsts] {
      if {[string match fakeram* [[$inst getMaster] getName]]} {
        foreach start [get_fanin -to [sram_data_pins $inst] -flat -startpoints_only] {
          if {[string match */CLK [get_full_name $start]]} {
            dict set sources [[[sta::sta_to_db_pin $start] getInst] getName] 1
          }
        }
      }
    }
    set source_clocks [lmap entry $clocks {expr {[dict exists $sources [[[lindex $entry 0] getInst] getName]] ? $entry : [continue]}}]
    if {![llength $source_clocks]} {
      error "no SRAM source register found among [llength $clocks] core registers"
    }
    set raised [raise_registers_under $source_clocks [expr {$floor + $::env(SRAM_SOURCE_ROOM)}]]
    puts [format "SRAM sources: %d of %d less than %s ps above the floor of %.1f ps raised" \
      $raised [llength $source_clocks] $::env(SRAM_SOURCE_ROOM) $floor]
  }
  # The lead is judged at FF too (SRAM_ROUTED_FAST_LEAD).
  set fast {}
  if {[info exists ::env(SRAM_ROUTED_FAST_LEAD)] && "FF" in $::env(CORNERS)} {
    set fast [list FF $::env(SRAM_ROUTED_FAST_LEAD)]
  }
  floor_sram_clocks_routed $::env(SRAM_ROUTED_ROOM) $::env(SRAM_ROUTED_LEAD) 4 input_wire_holds $fast
  hold_clock_nets 1
  # A buffer that grows onto a fixed cell, such as a tap at a row's end, is
  # left to the legalizer (run P32 before this rule: DPL-0033, a BUFx12f
  # over an edge tap).
  set grown_buffers {}
  set fixed_boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      lappend grown_buffers $inst
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend fixed_boxes [$inst getBBox]
    }
  }
  foreach inst $grown_buffers {
    set box [$inst getBBox]
    set clear 1
    foreach cell $fixed_boxes {
      if {[$box xMin] < [$cell xMax] && [$cell xMin] < [$box xMax]
          && [$box yMin] < [$cell yMax] && [$cell yMin] < [$box yMax]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      $inst setPlacementStatus FIRM
      lappend swapped_srams $inst
    } else {
      puts "placement: [$inst getName] grows onto a fixed cell and is left to the legalizer"
    }
  }
  # The repair refuses parasitics that the swaps left stale (EST-0104).
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SPEF)
  }
}

repair_design_scan_free

# The threshold swap cannot speed a path whose cells are SLVT already, such as
# the enables of the L2 write data gates from l2_wr_ready, which ended at
# -5.3 ps after the swaps in run P21, so setup is repaired here as well.
# Buffers are not removed here: a removed buffer joins two routed nets whose
# global routes do not meet, and the next move on the joined net stopped on
# GRT-0703 (no route segment reaches the pin).
if {[info exists ::env(SETUP_MARGIN)]} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES) -skip_buffer_removal -verbose
}

set lane_pins [lane_hold_margin 8]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_passes $::env(REPAIR_PASSES) -verbose
if {[llength $lane_pins]} {
  unset_clock_uncertainty -hold $lane_pins
}

# ROUTED HOLD MEND
# repair_timing -hold can leave an endpoint short of its margin (RSZ-0064).
# In run P35 it stopped at u_dispatch.context_read[0]/SI, a scan hop into a
# register that the raise of SRAM sources had made later, 1.4 ps short on
# the repair's estimates, and the final extraction read -11.4 ps at FF. With
# ROUTED_HOLD_MEND=N each register endpoint still short of HOLD_MARGIN takes
# delay buffers in front of its pin for a margin N ps larger
# (flow/hold_mend.tcl), which covers the estimates' error on the rerouted
# nets. The extra margin is set as hold uncertainty on those registers' clock
# pins alone, over the constraints' 8 ps, and taken off again.
if {[info exists ::env(ROUTED_HOLD_MEND)]} {
  source flow/hold_mend.tcl
  set register_clocks [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set register_clocks [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set short_clocks {}
  foreach endpoint [hold_endpoints $::env(HOLD_MARGIN)] {
    set pin [get_pins -quiet [lindex $endpoint 0]]
    if {$pin eq ""} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_clocks $cell]} {
      lappend short_clocks [dict get $register_clocks $cell]
    }
    puts [format "routed hold mend: %s short at %.1f ps" [lindex $endpoint 0] [lindex $endpoint 1]]
  }
  if {[llength $short_clocks]} {
    set_clock_uncertainty -hold [expr {8 + $::env(ROUTED_HOLD_MEND)}] $short_clocks
  }
  mend_hold $::env(HOLD_MARGIN) BUFx2_ASAP7_75t_R 11 25 $::env(SETUP_MARGIN) 4
  if {[llength $short_clocks]} {
    unset_clock_uncertainty -hold $short_clocks
  }
  puts [format "routed hold mend: hold %.1f ps after it" [sta::worst_slack -min]]
}

# A fixed cell that the repair resizes grows in place, so the cells that it
# then overlaps stay free. The resized capture flop capture_data[147] at the
# read-return column overlapped a locked hold buffer in run P18, and placing
# every cell again then moved routed cells.
set grown {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] in {FIRM LOCKED} && [dict exists $masters $name]
      && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend grown [$inst getBBox]
  }
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]
      || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    continue
  }
  set box [$inst getBBox]
  set free 0
  foreach cell $grown {
    if {[$box xMin] < [$cell xMax] && [$cell xMin] < [$box xMax]
        && [$box yMin] < [$cell yMax] && [$cell yMin] < [$box yMax]} {
      set free 1
      puts "placement: [$inst getName] left free beside a resized fixed cell"
    }
  }
  if {!$free} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst [concat $locked $swapped_srams] {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routed nets whose wire ends without extension, or has a via, on a gcell
# boundary inside a standard cell pin of the same net, away from that pin's
# preferred access point. The router leaves a wire cut where it crossed the
# edge of one of its worker windows, which are whole gcells, so such an end
# is a cut left inside the pin.
proc nets_cut_on_pins {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set lines [dict create]
  foreach x [$grid getGridX] {
    dict set lines x$x 1
  }
  foreach y [$grid getGridY] {
    dict set lines y$y 1
  }

  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }

    # Wire ends without extension and vias on a gcell boundary
    set ends {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set point {}
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
        continue
      }
      if {$step == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
        continue
      }
      if {$step == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y extension
        set point [list $x $y]
        if {$extension != 0} {
          continue
        }
        set layers [list $layer]
      } elseif {$step in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
        set via [expr {$step == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set layer [lindex [lsearch -inline -all -not -exact $layers $layer] 0]
      } else {
        continue
      }
      lassign $point x y
      if {[dict exists $lines x$x] || [dict exists $lines y$y]} {
        foreach name $layers {
          lappend ends [list $name $x $y]
        }
      }
    }
    if {![llength $ends]} {
      continue
    }

    # Pin shapes of the net that hold such an end
    set cut ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] origin_x origin_y
      set access {}
      foreach ap [$iterm getPrefAccessPoints] {
        lassign [$ap getPoint] x y
        lappend access [list [[$ap getLayer] getName] [expr {$origin_x + $x}] [expr {$origin_y + $y}]]
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape pin_layer box
        foreach end $ends {
          lassign $end name x y
          if {$name eq [$pin_layer getName] && $end ni $access
              && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            set cut "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] at $name ($x $y)"
          }
        }
      }
    }
    if {$cut ne ""} {
      puts "wire of [$net getName] cut on $cut"
      lappend nets $net
    }
  }
  return $nets
}

# STALE WIRES
# A wire that the earlier route cut at the edge of one of its worker windows
# inside a pin of its own net stops the router with DRT-1231, when every
# access point of that pin lies on the far side of the cut: the window on the
# near side takes in the pin at the cut end and finds no access point in its
# box. This stopped runs P21 to P23 on u_regs.payload_src_base[25]/SI (in
# the router's third iteration in run P22), and run P18 on a scan enable pin
# in its first. Those wires are taken out with the stale ones, so that the
# router reaches the pin from an access point again.
set cut [nets_cut_on_pins]
# 0 where no cell on the net was resized, 1 where every resized cell's pin
# still holds its access points, 2 otherwise.
proc resized_pins {net} {
  global masters pin_access
  set state 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      set key $name/[[$iterm getMTerm] getName]
      if {![dict exists $pin_access $key] || ![pin_holds $iterm [dict get $pin_access $key]]} {
        return 2
      }
      set state 1
    }
  }
  return $state
}
set stale 0
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net] || $net in $cut}]
  if {!$changed} {
    set resized [resized_pins $net]
    set changed [expr {$resized == 2}]
    if {$resized == 1 && [$net getWire] ne "NULL"} {
      incr kept
    }
  }
  if {$changed} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr stale
  }
}
puts "nets to reroute: $stale, [llength $cut] of them cut inside their own pins; $kept routed nets kept over resized pins"
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

# ROUTE
# Should the router still stop on a pin without an access point (DRT-1231),
# the wires of that cell's nets are taken out too and the router runs again.
# Pin access is run first, since it clears the router's state: the retry of
# run P18 kept the 1,820 markers of the stopped attempt and ran 64 iterations
# on them.
for {set attempt 0} {1} {incr attempt} {
  if {$attempt} {
    pin_access
  }
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt >= 3 || ![llength $pins]} {
    error "detailed route failed: $message"
  }
  foreach {match pin} $pins {
    # The log may escape the brackets of a cell's name.
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "no cell for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "detailed route: wires of [$inst getName] taken out for $pin"
  }
}
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt

# RULE CHECK
lassign [routed_markers $::env(STAGE_DIR)/route_check.rpt] markers edge_markers
puts "rule check: $markers markers, $edge_markers at the checker's window edges"

set fillers {}
foreach vt $::env(VT_TAGS) {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

set count 0
if {[file exists $::env(STAGE_DIR)/route_drc.rpt]} {
  set report [open $::env(STAGE_DIR)/route_drc.rpt]
  set count [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
estimate_parasitics -global_routing
set summary [open $::env(STAGE_DIR)/summary.txt w]
puts $summary "before $before"
puts $summary "after_estimated [violations]"
puts $summary "nets_rerouted $stale"
puts $summary "nets_cut_on_pins [llength $cut]"
puts $summary "router_violations $count"
puts $summary "rule_check_markers $markers"
puts $summary "rule_check_edge_markers $edge_markers"
close $summary
if {$count || $markers} {
  error "the routed block has $count router markers and $markers rule check markers"
}
write_db $::env(STAGE_DIR)/$::env(LEVEL).odb
