source flow/procs.tcl

read_db $::env(INPUT_DB)

set level $::env(LEVEL)
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

# Offset of a coordinate from the nearest track of a layer direction, in um.
proc off_track {coordinate offset pitch} {
  set phase [expr {fmod($coordinate - $offset, $pitch)}]
  return [expr {min(abs($phase), abs($pitch - $phase))}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# ROUTING LAYERS
# The flow's top layer must be the specification's, and no pin may lie above
# it or, for supplies, off the supply layer.
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(M\d)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(M\d)"} $limits -> top_supply_layer
if {$::env(TOP_LAYER) ne $top_layer} {
  fail "flow routes up to $::env(TOP_LAYER), the specification allows $top_layer"
}
set top_number [string range $top_layer 1 end]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $top_supply_layer} {
          fail "supply pin [$bterm getName] on $layer, not $top_supply_layer"
        }
      } elseif {[string range $layer 1 end] > $top_number} {
        fail "pin [$bterm getName] on $layer, above $top_layer"
      }
    }
  }
}

# UTILIZATION AND KEEP-OUTS
# The frozen outline gives 58% once the tree, repair and hold buffers are in
# (make targets judges that on the routed lane). A placed lane stands about 4
# points lower (54.4% after detailed placement in run P11), so the window
# here is 50% to 62%.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
if {$level eq "dru_lane"} {
  set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
  puts [format "utilization %.1f%%" $utilization]
  if {$utilization < 50 || $utilization > 62} {
    fail [format "lane utilization %.1f%% is outside 50%% to 62%%" $utilization]
  }
}

set halo 1000
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "cell [$inst getName] lies outside the core"
  }
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      fail "cell [$inst getName] lies within 1 um of macro [$macro getName]"
    }
  }
}

# PIN SIDES
# Lane chain pins sit on M4 tracks of their own edge, and each west pin shares
# its track with the east pin of the same bit.
proc pin_box {bterm} {
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

proc pin_side {bterm} {
  set box [pin_box $bterm]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  }
  return inside
}

proc pin_centre {bterm} {
  set box [pin_box $bterm]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

if {$level eq "dru_lane"} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[[pin_box $bterm] getTechLayer] getName]
    lassign [pin_centre $bterm] x y
    if {[regexp {^(feed_in|ret_out)_(.*)$} $name -> chain field]} {
      set want west
      set partner [expr {$chain eq "feed_in" ? "feed_out_$field" : "ret_in_$field"}]
    } elseif {[regexp {^(feed_out|ret_in)_} $name]} {
      set want east
      set partner ""
    } else {
      set want north
      set partner ""
    }
    set side [pin_side $bterm]
    if {$side ne $want} {
      fail "pin $name is on the $side edge, not $want"
    }
    if {$want eq "north"} {
      if {$layer ne "M5" || [off_track $x 0.012 0.048] > 0.0005} {
        fail "pin $name is not on an M5 track ($layer at x $x)"
      }
    } elseif {$layer ne "M4" || [off_track $y 0.012 0.048] > 0.0005} {
      fail "pin $name is not on an M4 track ($layer at y $y)"
    }
    if {$partner ne ""} {
      set other [$block findBTerm $partner]
      if {$other eq "NULL" || [lindex [pin_centre $other] 1] != $y} {
        fail "pin $name and $partner are not on one track"
      }
    }
  }
}

if {$level eq "dru_top"} {
  set west_end [expr {[um [$die xMin]] + 110.0}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set side [pin_side $bterm]
    lassign [pin_centre $bterm] x y
    if {[string match l2_* $name]} {
      if {$side ne "west"} {
        fail "pin $name is on the $side edge, not west"
      }
    } elseif {[string match scan_* $name]} {
      if {$side ne "south"} {
        fail "pin $name is on the $side edge, not south"
      }
    } elseif {$side ne "south" || $x > $west_end} {
      fail "pin $name is not on the south edge at the west end ($side, x $x)"
    }
  }
}

# PIN ORDER
# The committed pin order is what the chip team builds on, so it must equal
# line for line what flow/pin_order.tcl writes from this database.
source flow/pin_order_table.tcl
if {[info exists ::env(PIN_ORDER_FILE)]} {
  set order_file $::env(PIN_ORDER_FILE)
} else {
  set order_file doc/pin_order/$level.txt
}
if {![file readable $order_file]} {
  fail "pin order file $order_file is missing"
} else {
  set handle [open $order_file]
  set committed [split [string trimright [read $handle] \n] \n]
  close $handle
  set current [pin_order_lines]
  set differing 0
  for {set index 0} {$index < max([llength $committed], [llength $current])} {incr index} {
    if {[lindex $committed $index] ne [lindex $current $index]} {
      if {!$differing} {
        set first "line [expr {$index + 1}] reads '[lindex $committed $index]', the database gives '[lindex $current $index]'"
      }
      incr differing
    }
  }
  if {$differing} {
    fail "pin order differs from $order_file on $differing lines, first $first (make pin-order writes it again)"
  }
}

# READ-RETURN CAPTURE
# Every flop that samples an l2_rret_ input or drives l2_rret_ready stands
# against the west edge beside its own pin, at most 5 um away in x and y
# together.
if {$level eq "dru_top"} {
  set capture [read_return_cells]
  if {![llength $capture]} {
    fail "no l2_rret_ ports found"
  }
  set farthest 0.0
  foreach entry $capture {
    lassign $entry bterm cells
    set flops {}
    foreach inst $cells {
      if {[is_flop $inst]} {
        lappend flops $inst
      }
    }
    if {![llength $flops]} {
      fail "no flop found behind [$bterm getName]"
    }
    set pin_y [lindex [pin_centre $bterm] 1]
    foreach flop $flops {
      set box [$flop getBBox]
      set distance [expr {[um [$box xMin]] - [um [$die xMin]] + abs([um [expr {([$box yMin] + [$box yMax]) / 2}]] - $pin_y)}]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > 5.0} {
        fail [format "read-return flop %s is %.2f um from pin %s" [$flop getName] $distance [$bterm getName]]
      }
    }
  }
  puts [format "read-return flops: %d ports, farthest %.2f um from its pin" [llength $capture] $farthest]
}

# MACRO ORIENTATION
# Lanes of row A stand upright and those of row B are mirrored, every lane pin
# lies on the top's tracks, facing chain pins are at most one track apart and
# channels at most 10 um wide. SRAM pins face logic, never another macro.
if {$level eq "dru_top"} {
  set lanes {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "dru_lane"} {
      regexp {g_row\\?\[(\d+)\\?\].*g_lane\\?\[(\d+)\\?\]} [$macro getName] -> row position
      lappend lanes [list $row $position $macro]
    }
  }
  set lanes [lsort -integer -index 0 [lsort -integer -index 1 $lanes]]
  if {[llength $lanes] < 2 || [llength $lanes] % 2} {
    fail "found [llength $lanes] lanes, not an even number of two or more"
  }
  set per_row [expr {[llength $lanes] / 2}]
  foreach entry $lanes {
    lassign $entry row position lane
    set want [expr {$row == 0 ? "R0" : "MX"}]
    if {[$lane getOrient] ne $want} {
      fail "lane [$lane getName] is [$lane getOrient], not $want"
    }
    foreach iterm [$lane getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[string match *_in_* [$mterm getName]] || [string match *_out_* [$mterm getName]]} {
        if {[off_track $y 0.012 0.048] > 0.0005} {
          fail "lane [$lane getName] pin [$mterm getName] is off the top's M4 tracks (y $y)"
        }
      } elseif {[off_track $x 0.012 0.048] > 0.0005} {
        fail "lane [$lane getName] pin [$mterm getName] is off the top's M5 tracks (x $x)"
      }
    }
  }
  foreach row {0 1} {
    set members [lrange $lanes [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
    for {set h 0} {$h < $per_row - 1} {incr h} {
      set near [lindex $members $h 2]
      set far [lindex $members [expr {$h + 1}] 2]
      set channel [um [expr {[[$far getBBox] xMin] - [[$near getBBox] xMax]}]]
      if {$channel > 10.0} {
        fail [format "channel between %s and %s is %.2f um" [$near getName] [$far getName] $channel]
      }
      foreach {out in} {feed_out_data\[0\] feed_in_data\[0\] ret_in_data\[0\] ret_out_data\[0\] feed_out_valid feed_in_valid ret_in_valid ret_out_valid} {
        set y_near [[[$near findITerm $out] getBBox] yMin]
        set y_far [[[$far findITerm $in] getBBox] yMin]
        if {abs($y_near - $y_far) > 48} {
          fail "[$near getName]/$out and [$far getName]/$in are more than one track apart"
        }
      }
    }
  }

  set srams [lsearch -all -inline -glob [lmap macro $macros {[$macro getMaster] getName}] fakeram*]
  if {[llength $srams] != 10} {
    fail "found [llength $srams] SRAMs, not 10"
  }
  foreach macro $macros {
    set master [$macro getMaster]
    if {![string match fakeram* [$master getName]]} {
      continue
    }
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
      set front [list [expr {[$box xMin] - 5000}] [$box yMin] [$box xMin] [$box yMax]]
    } elseif {[$macro getOrient] eq "MY"} {
      set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + 5000}] [$box yMax]]
    } else {
      fail "SRAM [$macro getName] is [$macro getOrient], not R0 or MY"
      continue
    }
    lassign $front x0 y0 x1 y1
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $macro && [$other_box xMax] > $x0 && [$other_box xMin] < $x1 && [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
        fail "SRAM [$macro getName] faces macro [$other getName] within 5 um of its pins"
      }
    }
    if {[off_track [um [expr {[$box yMin] + 60}]] 0.012 0.048] > 0.0005} {
      fail "SRAM [$macro getName] pins are off the M4 tracks"
    }
  }
}

# SCAN CHAINS
# Each chain runs from its scan_in port through scan flops, SI to QN, to its
# scan_out port, stays in one clock domain and never ends on the first stage of
# a synchronizer. Buffers on the way are followed.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach pin {CLK A} {
          if {[$inst findITerm $pin] ne "NULL"} {
            set next [[$inst findITerm $pin] getNet]
            break
          }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Loads of a net, seen through buffers.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set found [concat $found [loads [[$inst findITerm Y] getNet]]]
      } else {
        lappend found $iterm
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    fail "flop [$inst getName] is a $master, not a scan flop"
  }
}

# One chain from its scan_in port: the flops it passes, the clocks of those
# flops, its last flop and where it ends (a port or a block's scan pin).
proc trace_chain {block chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set domains {}
  set last ""
  set end ""
  while {$net ne "NULL"} {
    set next {}
    foreach load [loads $net] {
      if {[string match *dbBTerm* $load]} {
        if {[string match scan_out* [$load getName]]} {
          lappend next $load
        }
      } elseif {[[[$load getInst] getMaster] isBlock] || [[$load getMTerm] getName] eq "SI"} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      fail "scan chain $chain forks or stops after $length flops ([llength $next] scan loads)"
      break
    }
    set load [lindex $next 0]
    if {[string match *dbBTerm* $load]} {
      set end [$load getName]
      break
    }
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      set end [$inst getName]/[[$load getMTerm] getName]
      break
    }
    incr length
    dict set domains [clock_root [[$inst findITerm CLK] getNet]] 1
    set last [$inst getName]
    set net [[$inst findITerm QN] getNet]
    if {$length > 100000} {
      fail "scan chain $chain loops"
      break
    }
  }
  return [list $length [dict keys $domains] $last $end]
}

proc scan_chain_count {block} {
  return [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
}

set chains [scan_chain_count $block]
set lane_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dru_lane"} {
    incr lane_count
  }
}
set lane_chains [expr {$level eq "dru_top" ? 4 * $lane_count : 0}]
set on_chains 0
set lengths {}
set own_chains {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [trace_chain $block $chain] length domains last end
  incr on_chains $length

  if {$chain < $lane_chains} {
    set lane_chain [expr {$chain % 4}]
    if {![string match "*/scan_in\\\[$lane_chain\\\]" $end]} {
      fail "scan_in\[$chain\] reaches $end, not a lane's scan_in\[$lane_chain\]"
    }
    continue
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "scan chain $chain ends at '$end', not scan_out\[$chain\]"
  }
  if {[llength $domains] > 1} {
    fail "scan chain $chain crosses clock domains $domains"
  }
  if {[string match *stage1* $last]} {
    fail "scan chain $chain ends on synchronizer stage $last"
  }
  puts "scan chain $chain: $length flops in $domains"
  lappend lengths $length
  dict set own_chains $chain [list $length $domains]
}
if {$on_chains != $scan_flops} {
  fail "$on_chains of $scan_flops scan flops are on a chain"
}
if {$level eq "dru_lane" && [llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest > 1.1 * $shortest + 2} {
    fail "lane chains are unbalanced ($shortest to $longest flops)"
  }
}

# At the top the lanes' chains come first, four for each lane instance, then
# twelve core chains of the top's own and the fabric chain last. No chain of
# the top's own may be longer than the longest lane chain, which is traced in
# the lane's database (LANE_DB), so that the lanes set the shift cycles.
if {$level eq "dru_top"} {
  if {$chains != 4 * $lane_count + 13} {
    fail "the top has $chains scan chains for $lane_count lanes, not [expr {4 * $lane_count + 13}]"
  }
  dict for {chain entry} $own_chains {
    set expected [expr {$chain == $chains - 1 ? "fabric_clk" : "core_clk"}]
    if {[lindex $entry 1] ne $expected} {
      fail "scan chain $chain is clocked by '[lindex $entry 1]', not $expected"
    }
  }

  if {![info exists ::env(LANE_DB)] || ![file readable $::env(LANE_DB)]} {
    fail "no lane database (LANE_DB) to take the longest lane chain from"
  } else {
    set lane_db [odb::dbDatabase_create]
    odb::read_db $lane_db $::env(LANE_DB)
    set lane_block [[$lane_db getChip] getBlock]
    set lane_lengths {}
    for {set chain 0} {$chain < [scan_chain_count $lane_block]} {incr chain} {
      lappend lane_lengths [lindex [trace_chain $lane_block $chain] 0]
    }
    set lane_longest [tcl::mathfunc::max {*}$lane_lengths]
    puts "lane chains: $lane_lengths flops"
    dict for {chain entry} $own_chains {
      if {[lindex $entry 0] > $lane_longest} {
        fail "scan chain $chain holds [lindex $entry 0] flops, more than the lanes' longest chain of $lane_longest"
      }
    }
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] floorplan and scan checks failed on $::env(INPUT_DB)"
}
puts "floorplan and scan checks passed on $::env(INPUT_DB)"
