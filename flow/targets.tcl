set level $::env(LEVEL)
set summary [open $::env(SUMMARY) w]
set failures {}

# Figures and the verdict go to the log and to a summary of their own.
proc say {line} {
  puts $line
  puts $::summary $line
}

proc fail {message} {
  lappend ::failures $message
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Failures are listed up to a limit, since one misplaced lane can move
# hundreds of pins.
proc verdict {} {
  foreach failure [lrange $::failures 0 19] {
    say "FAIL $failure"
  }
  if {[llength $::failures] > 20} {
    say "FAIL and [expr {[llength $::failures] - 20}] more"
  }
  set result [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  say "targets of $::env(LEVEL): $result"
  close $::summary
  exit [expr {$result eq "FAIL"}]
}

if {[catch {
  if {![file readable $::env(INPUT_DB)]} {
    fail "missing database $::env(INPUT_DB)"
    verdict
  }
  read_db $::env(INPUT_DB)
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} {
    fail "$::env(INPUT_DB) holds no block $level"
    verdict
  }

  # CELL COUNTS AND AREAS
  # Cells are the standard cells of class CORE, as in the flow's reports, so
  # taps, fill and decaps are left out. Hold buffers are the resizer's hold*
  # instances and every delay cell (HB*) but the clock balance's
  # (clock_balance*), which sit in the clock tree.
  set cells 0
  set slvt 0
  set cell_area 0.0
  set hold_area 0.0
  set hold_buffers 0
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set type [$master getType]
    if {$type eq "CORE" || $type eq "CORE_WELLTAP"} {
      set placed_area [expr {$placed_area + $area}]
    }
    if {$type ne "CORE"} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]
        || ([string match HB* [$master getName]] && ![string match clock_balance* [$inst getName]])} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
    }
  }
  if {$cells == 0} {
    fail "no standard cells in $::env(INPUT_DB)"
    verdict
  }

  # VT MIX
  set slvt_pct [expr {100.0 * $slvt / $cells}]
  say "cells $cells"
  say "slvt_cells $slvt"
  say [format "slvt_pct %.2f" $slvt_pct]
  if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
    fail [format "SLVT is %.2f%% of cells, above %s%%" $slvt_pct $::env(SLVT_MAX_PCT)]
  }

  # HOLD BUFFERS
  set hold_pct [expr {100.0 * $hold_area / $cell_area}]
  say [format "cell_area_um2 %.1f" $cell_area]
  say "hold_buffers $hold_buffers"
  say [format "hold_buffer_area_um2 %.1f" $hold_area]
  say [format "hold_buffer_area_pct %.2f" $hold_pct]
  if {$level eq "dru_lane" && $hold_pct >= $::env(HOLD_BUFFER_MAX_PCT)} {
    fail [format "hold buffers take %.2f%% of the cell area, not under %s%%" $hold_pct $::env(HOLD_BUFFER_MAX_PCT)]
  }

  # LANE UTILIZATION
  # Cells and taps over the core, as the sign-off placement figures count it,
  # on the routed lane. The outline moves in columns of 1.728 um, about 1.5
  # points of utilization each, so the routed lane must come within one point
  # of the target.
  if {$level eq "dru_lane"} {
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $placed_area / ([um [$core dx]] * [um [$core dy]])}]
    set difference [expr {$utilization - $::env(UTILIZATION_TARGET)}]
    say [format "utilization_pct %.2f" $utilization]
    say [format "utilization_target_pct %.1f" $::env(UTILIZATION_TARGET)]
    say [format "utilization_difference_pct %+.2f" $difference]
    if {abs($difference) > 1.0} {
      fail [format "utilization %.2f%% is more than one point from %s%%" $utilization $::env(UTILIZATION_TARGET)]
    }
  }

  # LANE PLACEMENT AT THE TOP
  # Lanes are found by master and sorted into rows and positions by name.
  if {$level eq "dru_top"} {
    set rows {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "dru_lane"} {
        continue
      }
      if {![regexp {g_row\\?\[(\d+)\\?\].*g_lane\\?\[(\d+)\\?\]} [$inst getName] -> row position]} {
        fail "lane [$inst getName] has no row and position in its name"
        continue
      }
      dict set rows $row $position $inst
    }
    set lane_count [expr {[dict size $rows] ? [tcl::mathop::+ {*}[lmap row [dict keys $rows] {dict size [dict get $rows $row]}]] : 0}]
    say "lanes $lane_count"
    if {$lane_count != $::env(LANES) || [dict size $rows] != 2} {
      fail "found $lane_count lanes in [dict size $rows] rows, not $::env(LANES) in 2"
      verdict
    }
    set per_row [dict size [dict get $rows 0]]
    if {[dict size [dict get $rows 1]] != $per_row} {
      fail "rows hold [dict size [dict get $rows 0]] and [dict size [dict get $rows 1]] lanes"
      verdict
    }
    proc lane {row position} {
      return [dict get $::rows $row $position]
    }

    # CHANNELS
    # Between neighbours in a row the channel is the gap in x, and between the
    # rows it is the gap in y at each position. An overlap counts as a fault.
    for {set position 0} {$position < $per_row} {incr position} {
      foreach row {0 1} {
        if {$position + 1 < $per_row} {
          set near [[lane $row $position] getBBox]
          set far [[lane $row [expr {$position + 1}]] getBBox]
          set channels([lane $row $position]) [um [expr {[$far xMin] - [$near xMax]}]]
        }
      }
      set lower [[lane 0 $position] getBBox]
      set upper [[lane 1 $position] getBBox]
      if {[$upper yMin] < [$lower yMin]} {
        lassign [list $upper $lower] lower upper
      }
      set channels(row$position) [um [expr {[$upper yMin] - [$lower yMax]}]]
    }
    set widest(lanes) {-1 none}
    set widest(rows) {-1 none}
    foreach {key width} [array get channels] {
      if {[string match row* $key]} {
        set kind rows
        set label "between rows at position [string range $key 3 end]"
      } else {
        set kind lanes
        set label "east of [$key getName]"
      }
      if {$width > [lindex $widest($kind) 0]} {
        set widest($kind) [list $width $label]
      }
      if {$width < 0} {
        fail [format "lanes overlap by %.3f um %s" [expr {-$width}] $label]
      } elseif {$width > $::env(CHANNEL_MAX)} {
        fail [format "channel %s is %.3f um wide, above %s um" $label $width $::env(CHANNEL_MAX)]
      }
    }
    say "channels [array size channels]"
    say [format "channel_between_lanes_max_um %.3f (%s)" {*}$widest(lanes)]
    say [format "channel_between_rows_max_um %.3f (%s)" {*}$widest(rows)]

    # FACING CHAIN PINS
    # Each output of a lane faces the same bit of its neighbour's input across
    # the channel: feed_out of position h against feed_in of h + 1, and ret_out
    # of h + 1 against ret_in of h. The offset is across the channel's axis and
    # is allowed one track of the pin's layer.
    proc pin_layer {iterm} {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          return [$box getTechLayer]
        }
      }
      return NULL
    }

    set pairs 0
    set worst {-1 none}
    foreach row {0 1} {
      for {set position 0} {$position + 1 < $per_row} {incr position} {
        set west [lane $row $position]
        set east [lane $row [expr {$position + 1}]]
        foreach {from to in_name_pattern} [list $west $east feed_out_* $east $west ret_out_*] {
          foreach out [$from getITerms] {
            set name [[$out getMTerm] getName]
            if {![string match $in_name_pattern $name]} {
              continue
            }
            set partner [string map {feed_out_ feed_in_ ret_out_ ret_in_} $name]
            set in [$to findITerm $partner]
            if {$in eq "NULL"} {
              fail "[$to getName] has no pin $partner facing [$from getName]/$name"
              continue
            }
            set layer [pin_layer $out]
            if {$layer eq "NULL" || $layer ne [pin_layer $in]} {
              fail "[$from getName]/$name and [$to getName]/$partner are not on one layer"
              continue
            }
            set out_box [$out getBBox]
            set in_box [$in getBBox]
            if {[$layer getDirection] eq "HORIZONTAL"} {
              set offset [expr {abs(([$out_box yMin] + [$out_box yMax]) - ([$in_box yMin] + [$in_box yMax])) / 2.0}]
            } else {
              set offset [expr {abs(([$out_box xMin] + [$out_box xMax]) - ([$in_box xMin] + [$in_box xMax])) / 2.0}]
            }
            set tracks [expr {$offset / [$layer getPitch]}]
            incr pairs
            if {$tracks > [lindex $worst 0]} {
              set worst [list $tracks "[$from getName]/$name to [$to getName]/$partner on [$layer getName]"]
            }
            if {$tracks > $::env(PIN_OFFSET_MAX_TRACKS)} {
              fail [format "%s/%s is %.2f tracks from %s/%s on %s" [$from getName] $name $tracks [$to getName] $partner [$layer getName]]
            }
          }
        }
      }
    }
    if {$pairs == 0} {
      fail "no facing chain pins found"
    }
    say "facing_pin_pairs $pairs"
    say [format "facing_pin_offset_max_tracks %.2f (%s)" {*}$worst]
  }
} message]} {
  fail $message
}

# VERDICT
verdict
