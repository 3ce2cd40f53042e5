set block [ord::get_db_block]

# Follow a clock net back through clock gates and buffers to its port.
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# CHAIN PLAN
# The lane has four core chains. At the top, the lanes own the first 4 * LANES
# chains through their own pins, the top's core flops take every chain after
# them but the last, and the fabric flops take the last.
set ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
set lanes [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] dru_lane]]
if {$lanes == 0} {
  set plan [dict create core_clk {0 1 2 3}]
} else {
  set first [expr {4 * $lanes}]
  set core {}
  for {set chain $first} {$chain < $ports - 1} {incr chain} {
    lappend core $chain
  }
  set plan [dict create core_clk $core fabric_clk [list [expr {$ports - 1}]]]
}

# The flop whose D input a synchronizer's first stage reaches through at most
# three gates (the inverter after QN and the reset gate).
proc second_stage {first} {
  set nets [list [[$first findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            return $inst
          }
        } elseif {![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  error "no second stage found behind synchronizer flop [$first getName]"
}

# FLOPS BY DOMAIN
# A synchronizer's second stage rides directly behind its first, so the first
# stage never ends a chain and feeds nothing but its own second stage.
set followers [dict create]
set followed [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match *stage1* [$inst getName]]} {
    set second [second_stage $inst]
    dict set followers [$inst getName] $second
    dict set followed [$second getName] 1
  }
}

proc flop_count {inst} {
  return [expr {[dict exists $::followers [$inst getName]] ? 2 : 1}]
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $followed [$inst getName]]} {
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $plan $domain]} {
    error "flop [$inst getName] is clocked from '$domain', which has no scan chain"
  }
  dict lappend flops $domain $inst
}

# A buffer between a scan port and the chain, placed inside the core beside
# the pin. The port keeps its own net, and the chain side gets a new one.
proc port_buffer {bterm inside_net} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin] + 1000), [$core xMax] - 2000)}]
  set y [expr {min(max([$pin yMin], [$core yMin] + 1000), [$core yMax] - 1000)}]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${name}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # The port net keeps the port's name, or the netlist writer leaves the port
  # and its net apart.
  set port_net [$block findNet [$bterm getName]]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$bterm getName]]
  }
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inside_net
  } else {
    [$buffer findITerm A] connect $inside_net
    [$buffer findITerm Y] connect $port_net
  }
}

# The RTL drives scan_out low. Its tie cell and any buffer that the flow put
# behind it go once the port moves to the chain.
proc remove_constant {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set master [[$driver getMaster] getName]
  if {[string match BUF* $master] || [string match TIE* $master]} {
    set input NULL
    if {[string match BUF* $master]} {
      set input [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    if {$input ne "NULL"} {
      remove_constant $input
    }
  } else {
    error "scan_out is driven by [$driver getName] ($master), not by a constant"
  }
}

# ORDER AND CONNECT
# Each chain takes a vertical strip of its domain's flops, runs away from its
# scan_in pin along the left half of the strip and back along the right half
# to its scan_out pin.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
dict for {domain chains} $plan {
  set members {}
  if {![dict exists $flops $domain]} {
    dict set flops $domain {}
  }
  foreach inst [dict get $flops $domain] {
    lappend members [list $inst {*}[centre $inst]]
  }
  set members [lsort -integer -index 1 $members]
  set count [llength $chains]
  set total 0
  foreach member $members {
    incr total [flop_count [lindex $member 0]]
  }

  # The strips hold equal flop counts within one. A synchronizer pair that
  # would overfill a strip by one waits, and the nearest single flop to the
  # east takes its place.
  set taken 0
  for {set k 0} {$k < $count} {incr k} {
    set chain [lindex $chains $k]
    set goal [expr {($k + 1) * $total / $count - $taken}]
    set strip {}
    set filled 0
    while {$filled < $goal && [llength $members]} {
      set index 0
      if {$filled + [flop_count [lindex $members 0 0]] > $goal} {
        set index [lsearch -exact [lmap member $members {flop_count [lindex $member 0]}] 1]
        if {$index < 0} {
          error "scan chain $chain cannot reach $goal flops"
        }
      }
      lappend strip [lindex $members $index]
      incr filled [flop_count [lindex $members $index 0]]
      set members [lreplace $members $index $index]
    }
    incr taken $filled
    set half [expr {[llength $strip] / 2}]
    set scan_in [$block findBTerm scan_in\[$chain\]]
    set scan_out [$block findBTerm scan_out\[$chain\]]
    set from_north [expr {[[[lindex [$scan_in getBPins] 0] getBBox] yMin] > $die_middle}]
    if {$from_north} {
      set outward -decreasing
      set inward -increasing
    } else {
      set outward -increasing
      set inward -decreasing
    }
    set order [concat \
      [lsort -integer -index 2 $outward [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer -index 2 $inward [lrange $strip $half end]]]

    set unused [$scan_in getNet]
    $scan_in disconnect
    if {$unused ne "NULL" && ![llength [$unused getITerms]]} {
      odb::dbNet_destroy $unused
    }
    set previous [odb::dbNet_create $block scan_in_$chain]
    port_buffer $scan_in $previous
    set length 0
    foreach entry $order {
      set links [list [lindex $entry 0]]
      if {[dict exists $followers [[lindex $links 0] getName]]} {
        lappend links [dict get $followers [[lindex $links 0] getName]]
      }
      foreach inst $links {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        incr length
      }
    }

    set constant [$scan_out getNet]
    $scan_out disconnect
    if {$constant ne "NULL"} {
      remove_constant $constant
    }
    port_buffer $scan_out $previous
    set xs [lmap entry $strip {lindex $entry 1}]
    puts [format "scan chain %d (%s): %d flops, x %.1f to %.1f um" $chain $domain $length \
      [expr {[tcl::mathfunc::min {*}$xs] / 1000.0}] [expr {[tcl::mathfunc::max {*}$xs] / 1000.0}]]
  }
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate, over 13,000 pins at the top,
# and the resizer stalls on a net that large. A tree of BUFx4 with at most 24
# loads a buffer is built here by location, and repair sizes it later.
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set fanout 24
set enable_net [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set level 0
while {[llength [$enable_net getITerms]] > $fanout} {
  set sinks {}
  foreach iterm [$enable_net getITerms] {
    lappend sinks [list $iterm {*}[pin_location $iterm]]
  }
  set sinks [lsort -integer -index 1 $sinks]
  set groups [expr {([llength $sinks] + $fanout - 1) / $fanout}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set per_column [expr {([llength $sinks] + $columns - 1) / $columns}]
  set index 0
  for {set column 0} {$column < $columns} {incr column} {
    set members [lsort -integer -index 2 [lrange $sinks [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      set group [lrange $members $first [expr {$first + $fanout - 1}]]
      set x 0
      set y 0
      foreach member $group {
        incr x [lindex $member 1]
        incr y [lindex $member 2]
      }
      set name scan_en_tree_${level}_$index
      set buffer [odb::dbInst_create $block $buffer_master $name]
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block ${name}_out]
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm Y] connect $branch
      [$buffer findITerm A] connect $enable_net
      incr index
    }
  }
  puts "scan enable tree level $level: $index buffers"
  incr level
}
