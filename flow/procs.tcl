# Read an SDC and stop on any name in it that matches nothing, because the
# timer only warns and goes on with the constraint dropped.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
  if {[llength $unmatched]} {
    error "[llength $unmatched] names in $sdc match nothing:\n[join $unmatched \n]"
  }
}

# Percentage of standard cells that are SLVT.
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
}

# Electrical repair with scan_en free. The functional SDC holds scan_en at 0,
# which leaves the scan enable tree without slews, so the resizer never saw
# its nets; at the top the tree's upper levels span the die, and sign-off's
# shift mode read 1.142 ns of slew at scan enable pins against 320 ps (run P9).
# At the top, long nets are cut and slews held under the limit with a margin,
# because the scan input nets to the lanes were left at 300 ps on placement
# estimates and routed to 487.5 ps (run P10).
proc repair_design_scan_free {} {
  set args {}
  if {[info exists ::env(REPAIR_SLEW_MARGIN)]} {
    lappend args -slew_margin $::env(REPAIR_SLEW_MARGIN)
  }
  if {[info exists ::env(REPAIR_MAX_WIRE)]} {
    lappend args -max_wire_length $::env(REPAIR_MAX_WIRE)
  }
  set scan_en [get_ports -quiet scan_en]
  if {![llength $scan_en]} {
    repair_design {*}$args
    return
  }
  unset_case_analysis $scan_en
  repair_design {*}$args
  set_case_analysis 0 $scan_en
  # A timing query after the case change rebuilds the endpoint set, which
  # endpoint_violation_count otherwise walks stale (a crash at the lane's
  # tree stage).
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

# A buffer: the kit's BUF cells and its delay cells (HB), which the top's
# clock balance puts in front of a single clock pin. Walks through the clock
# tree and through buffered nets pass both.
proc is_buffer {master} {
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# Nets of the clock network, from the clock ports through buffers, inverters
# and clock gates.
proc clock_network_nets {ports} {
  set block [ord::get_db_block]
  set nets {}
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([is_buffer $master] || [string match INV* $master]) && $pin eq "A"} {
        set out [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set out [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$out ne "NULL"} {
        lappend queue $out
      }
    }
  }
  return $nets
}

# Setup repair had put a BUFx2 of 93 ps on a leaf net of the top's register
# tree, where the flow's own delay buffers had made the nets (run P10), so
# clock nets are held untouchable while data is repaired, and freed for the
# flow's own clock edits.
proc hold_clock_nets {flag} {
  foreach net [clock_network_nets {core_clk fabric_clk}] {
    $net setDoNotTouch $flag
  }
}

# Timing, area and cell mix of the database in hand, as reports and a summary
# of one figure a line.
proc report_stage {dir} {
  file mkdir $dir

  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $dir/setup.rpt
  report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $dir/hold.rpt
  report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format summary > $dir/endpoints.rpt
  report_checks -unconstrained -group_path_count 5 -digits 1 > $dir/unconstrained.rpt
  report_cell_usage -verbose -file $dir/cells.rpt

  set block [ord::get_db_block]
  set cells 0
  set flops 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match *DF* [$master getName]]} {
      incr flops
    }
  }

  set core [expr {[[$block getCoreArea] dx] / 1e3 * [[$block getCoreArea] dy] / 1e3}]
  set macro_area 0.0
  set physical_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE"} {
      set physical_area [expr {$physical_area + $area}]
    }
  }

  set summary [open $dir/summary.txt w]
  puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
  puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
  puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
  puts $summary "cells $cells"
  puts $summary "flops $flops"
  puts $summary "cell_area_um2 [format %.1f $cell_area]"
  puts $summary "macro_area_um2 [format %.1f $macro_area]"
  puts $summary "core_area_um2 [format %.1f $core]"
  puts $summary "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core}]]"
  puts $summary "slvt_pct [format %.1f [slvt_share]]"
  close $summary
}

# Input pins that a net reaches, seen through buffers.
proc buffered_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer [[$inst getMaster] getName]]} {
      set sinks [concat $sinks [buffered_sinks [[$inst findITerm Y] getNet]]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The cell that drives a net, seen back through buffers.
proc buffered_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_buffer [[$inst getMaster] getName]]} {
        return [buffered_driver [[$inst findITerm A] getNet]]
      }
      return $inst
    }
  }
  return NULL
}

proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm QN] ne "NULL"}]
}

# Read-return port cells: for each l2_rret_ port, the flop that samples or
# drives it and the one gate that may stand between flop and pin, in order
# from the pin. Each entry is the port and its cells.
proc read_return_cells {} {
  set block [ord::get_db_block]
  set entries {}
  foreach bterm [$block getBTerms] {
    if {![string match l2_rret_* [$bterm getName]]} {
      continue
    }
    set cells {}
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [buffered_sinks [$bterm getNet]] {
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
          lappend cells $inst
          continue
        }
        foreach next [buffered_sinks [[$inst findITerm Y] getNet]] {
          if {[is_flop [$next getInst]]} {
            lappend cells $inst [$next getInst]
          }
        }
      }
    } else {
      set inst [buffered_driver [$bterm getNet]]
      set cells [list $inst]
      if {$inst ne "NULL" && ![is_flop $inst]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set flop [buffered_driver [$iterm getNet]]
            if {$flop ne "NULL" && [is_flop $flop]} {
              lappend cells $flop
            }
          }
        }
      }
    }
    lappend entries [list $bterm $cells]
  }
  return $entries
}

# Markers of a fresh rule check of the routed block, each counted once. The
# die is checked in tiles of 40 um, since one check of the whole die ran out
# of memory at both levels (scratch run of 2026-12-22). The checker cuts the
# wires at the edges of its own windows of seven gcells. On the signed-off
# final databases of run P18 it reported 1,071 markers at the top and 349 at
# the lane, all within 0.1 um of such an edge (scratch run of 2026-12-23), so
# markers there go to a report of their own and are not counted. Returns the
# counts away from and at those edges.
proc routed_markers {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {40 * $dbu}]
  set markers [dict create]
  for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
    for {set y [$die yMin]} {$y < [$die yMax]} {incr y $step} {
      set box [list $x $y [expr {min($x + $step, [$die xMax])}] [expr {min($y + $step, [$die yMax])}]]
      drt::check_drc -box $box -output_file $report.tile
      set tile [open $report.tile]
      foreach marker [regexp -all -inline {violation type[^\n]*\n[^\n]*\n[^\n]*} [read $tile]] {
        dict set markers $marker 1
      }
      close $tile
    }
  }
  file delete $report.tile

  set grid [$block getGCellGrid]
  foreach axis {x y} lines [list [$grid getGridX] [$grid getGridY]] {
    set edges($axis) {}
    for {set i 0} {$i < [llength $lines]} {incr i 7} {
      lappend edges($axis) [expr {[lindex $lines $i] / double($dbu)}]
    }
  }
  set inside {}
  set at_edge {}
  foreach marker [dict keys $markers] {
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $marker match x0 y0 x1 y1]} {
      error "unparsed marker: $marker"
    }
    set near 0
    foreach {axis low high} [list x $x0 $x1 y $y0 $y1] {
      foreach edge $edges($axis) {
        if {$edge > $low - 0.1 && $edge < $high + 0.1} {
          set near 1
        }
      }
    }
    if {$near} {
      lappend at_edge $marker
    } else {
      lappend inside $marker
    }
  }
  foreach {name list} [list $report $inside [file rootname $report]_edges.rpt $at_edge] {
    set file [open $name w]
    puts $file [join $list \n]
    close $file
  }
  return [list [llength $inside] [llength $at_edge]]
}
