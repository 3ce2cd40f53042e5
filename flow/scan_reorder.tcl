# Scan chain order after the clock tree.
#
# The chains are stitched by location before the tree exists, so a chain
# steps between leaf groups of different clock arrival at nearly every flop,
# and each such step is a hold check between two leaves. At the top, hold
# repair on global routes took 2,456 buffers and spent its last 300
# iterations on one such scan input (run P10). Each of the top's own chains
# is therefore ordered again by clock leaf: the leaves in the order in which
# the chain first reaches them, and within a leaf the flops in their old
# order, so that most steps stay under one leaf. A synchronizer's second stage
# stays right behind its first.

# The cell that a net's sink pin belongs to, seen through buffers, for each
# sink pin of the given name.
proc scan_sinks {net pin} {
  set found {}
  foreach iterm [buffered_sinks $net] {
    if {[[$iterm getMTerm] getName] eq $pin} {
      lappend found $iterm
    }
  }
  return $found
}

# Flops of the chain that starts at a scan_in port, in order, and the iterm
# that ends it (the scan_out port buffer's input).
proc scan_chain {bterm} {
  set net [$bterm getNet]
  set flops {}
  while {1} {
    set next [scan_sinks $net SI]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "net [$net getName] reaches [llength $next] scan inputs"
    }
    set inst [[lindex $next 0] getInst]
    if {[$inst findITerm QN] eq "NULL"} {
      return {}
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

proc clock_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# Buffers left driving nothing by the new order are taken out, with their
# output nets.
proc remove_dangling_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} {
        continue
      }
      if {$out ne "NULL" && [$out getSigType] eq "CLOCK"} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Each input pin of a cell other than a buffer, its scan input left out, and
# the cell that drives it, seen back through buffers.
proc logic_drivers {} {
  set drivers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      set driver [buffered_driver [$iterm getNet]]
      dict set drivers "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$driver eq "NULL" ? "[[$iterm getNet] getName]" : [$driver getName]}]
    }
  }
  return $drivers
}

proc reorder_scan_chains {} {
  set block [ord::get_db_block]
  set reordered 0
  set before_drivers [logic_drivers]
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set flops [scan_chain $bterm]
    if {[llength $flops] < 2} {
      continue
    }
    set first_net [[[lindex $flops 0] findITerm SI] getNet]
    set last [lindex $flops end]

    # Units: a flop with any second stages that ride behind it.
    set units {}
    foreach inst $flops {
      if {[llength $units] && [string match *stage2* [$inst getName]]} {
        set unit [lindex $units end]
        lset units end [lappend unit $inst]
      } else {
        lappend units [list $inst]
      }
    }
    set order [dict create]
    foreach unit $units {
      dict lappend order [clock_leaf [lindex $unit 0]] $unit
    }
    set new {}
    dict for {leaf members} $order {
      foreach unit $members {
        set new [concat $new $unit]
      }
    }
    if {[llength $new] != [llength $flops]} {
      error "chain [$bterm getName] lost flops in the new order"
    }

    # The scan_out port's buffers follow the chain's last flop. Walked back
    # from the port, the first buffer whose input net also feeds other pins,
    # or is the last flop's output, is moved. A buffer on a net that the
    # last flop shares with its logic stays, since moving it takes that
    # logic to the new last flop (row 0's line_tops[51] and l2_wr_data[219]
    # in the first tree stage of run P31).
    set scan_out [$block findBTerm [string map {scan_in scan_out} [$bterm getName]]]
    if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
      error "chain [$bterm getName] has no scan_out port"
    }
    set last_net [[$last findITerm QN] getNet]
    set net [$scan_out getNet]
    set out ""
    for {set depth 0} {$depth < 16 && $out eq ""} {incr depth} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set input [$driver findITerm A]
      set input_net [$input getNet]
      set loads [llength [$input_net getBTerms]]
      foreach iterm [$input_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$input_net eq $last_net || $loads > 1} {
        if {[buffered_driver $input_net] ne $last} {
          error "chain [$bterm getName] leaves [$last getName] for [$scan_out getName] through a net of another driver"
        }
        set out $input
      }
      set net $input_net
    }
    if {$out eq ""} {
      error "chain [$bterm getName] does not end through buffers on [$scan_out getName]"
    }

    # Rewire: each flop's scan input takes the previous flop's output, the
    # first takes the port's net.
    set previous $first_net
    set steps 0
    set before 0
    for {set i 0} {$i < [llength $flops]} {incr i} {
      if {$i > 0 && [clock_leaf [lindex $flops $i]] ne [clock_leaf [lindex $flops [expr {$i - 1}]]]} {
        incr before
      }
    }
    foreach inst $new {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    for {set i 1} {$i < [llength $new]} {incr i} {
      if {[clock_leaf [lindex $new $i]] ne [clock_leaf [lindex $new [expr {$i - 1}]]]} {
        incr steps
      }
    }
    $out disconnect
    $out connect $previous
    puts [format "scan chain %s: %d flops, %d steps between leaves, %d before" [$bterm getName] [llength $new] $steps $before]
    incr reordered
  }
  puts "scan chains ordered again: $reordered, dangling buffers taken out: [remove_dangling_buffers]"

  # The new order may change scan inputs and the scan_out ports' buffers
  # alone.
  set changed 0
  dict for {pin driver} [logic_drivers] {
    if {[dict get $before_drivers $pin] ne $driver} {
      puts "scan order changed the driver of $pin from [dict get $before_drivers $pin] to $driver"
      incr changed
    }
  }
  if {$changed} {
    error "the scan order changed the drivers of $changed logic pins"
  }
}
