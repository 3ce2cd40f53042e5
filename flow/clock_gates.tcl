# Clock-gate cloning ahead of the clock tree.
#
# Synthesis gives each enable one clock gate, and some gates clock several
# hundred registers spread over 200 um. The tree builder then builds a deep
# tree below each such gate and balances it coarsely against the free
# registers. Here every gate with more than max_sinks sinks, or with sinks
# spread wider than max_extent (half perimeter), is cloned, one clone for
# each cluster found by bisecting the sinks' bounding box at the median of
# its longer side. Clusters cut by count alone reached 86 um, and their
# ICGx4 clones gave 131 ps of clock slew at TT (run P10). Each clone takes the
# original's clock, enable and test-enable nets, drives its cluster straight
# and stands at the cluster's centre, so that all gated registers sit one
# gate below a leaf of the main tree. The function is unchanged: every clone
# gates the same clock with the same enable.

proc clock_gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of {x y iterm} triples into parts of at most max_sinks whose
# bounding boxes have a half perimeter of at most max_extent (database units).
# With a spread above 1, a part of n sinks may reach max_extent times
# max_sinks / n, up to spread times max_extent, since a clone of few sinks
# drives a light load over a longer wire. Scattered registers were otherwise
# halved down to clones of one to eight sinks, which came 10 to 15 ps before
# the full clones and took most of the balance buffers (run P30: 846 such
# clones of 1,326).
proc bisect_sinks {points max_sinks max_extent {spread 1.0}} {
  set xs [lsort -integer [lmap p $points {lindex $p 0}]]
  set ys [lsort -integer [lmap p $points {lindex $p 1}]]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  set count [llength $points]
  set limit [expr {$max_extent * max(1.0, min($spread, double($max_sinks) / $count))}]
  if {$count == 1 || ($count <= $max_sinks && $dx + $dy <= $limit)} {
    return [list $points]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  # Cut by count, the first half takes a whole number of clusters, so that
  # parts stay full. Cut by extent, it takes half.
  set clusters [expr {int(ceil([llength $points] / double($max_sinks)))}]
  set half [expr {($clusters / 2) * $max_sinks}]
  if {$half == 0} {
    set half [expr {[llength $points] / 2}]
  }
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_extent $spread] \
    [bisect_sinks [lrange $sorted $half end] $max_sinks $max_extent $spread]]
}

# The smallest master in a list of {sinks master} pairs that may drive the
# given number of sinks, or the default master beyond the list.
proc clock_gate_size {sizes sinks default} {
  foreach {limit name} $sizes {
    if {$sinks <= $limit} {
      return [[ord::get_db] findMaster $name]
    }
  }
  return $default
}

proc clone_clock_gates {max_sinks max_extent master_name {sizes {}} {spread 1.0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      error "clock gate [$gate getName] drives nothing"
    }
    set points {}
    foreach iterm [clock_gate_sinks $gclk] {
      lappend points [concat [iterm_centre $iterm] [list $iterm]]
    }
    $gate swapMaster $master
    set parts [bisect_sinks $points $max_sinks [expr {int($max_extent * 1000)}] $spread]
    set nets [list $gclk]
    set insts [list $gate]
    for {set i 1} {$i < [llength $parts]} {incr i} {
      set clone [odb::dbInst_create $block $master [$gate getName]_clone$i]
      set net [odb::dbNet_create $block [$gclk getName]_clone$i]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach point [lindex $parts $i] {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      lappend nets $net
      lappend insts $clone
      incr clones
    }
    # Each gate stands at its cluster's centre, to be legalized afterwards.
    foreach inst $insts part $parts {
      if {[llength $sizes]} {
        $inst swapMaster [clock_gate_size $sizes [llength $part] $master]
      }
      set sx 0
      set sy 0
      foreach point $part {
        incr sx [lindex $point 0]
        incr sy [lindex $point 1]
      }
      set n [llength $part]
      set x [expr {$sx / $n - [$master getWidth] / 2}]
      set y [expr {$sy / $n - [$master getHeight] / 2}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
  puts "clock gates: [llength $gates], clones added: $clones, at most $max_sinks sinks and $max_extent um each"
  return $clones
}

# Clock nets from a net up to the clock port, through buffers.
proc clock_ancestry {net} {
  set nets {}
  while {$net ne "NULL"} {
    lappend nets [$net getName]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $nets
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Median arrival of the gated register groups less that of the ungated ones.
proc gate_lag {port_net} {
  set gated {}
  set ungated {}
  foreach group [leaf_groups $port_net] {
    if {[string match ICG* [[[lindex $group 0] getMaster] getName]]} {
      lappend gated [lindex $group 2]
    } else {
      lappend ungated [lindex $group 2]
    }
  }
  return [expr {[median $gated] - [median $ungated]}]
}

# The tree builder balances the ungated registers against the clock pins of
# the gate clones, so the registers behind a clone arrive one gate later than
# the ungated ones. The buffer at the top of the ungated registers' own tree
# takes the size, among the given masters, that brings the two medians
# closest, where the leaf balancing would put a buffer in front of every
# ungated leaf.
proc delay_register_tree {port_net masters} {
  set gated_nets [dict create]
  set chains {}
  foreach group [leaf_groups $port_net] {
    lassign $group inst input
    set chain [clock_ancestry [$input getNet]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach name $chain {
        dict set gated_nets $name 1
      }
    } else {
      lappend chains $chain
    }
  }
  if {![dict size $gated_nets] || ![llength $chains]} {
    return
  }

  # Highest net above every ungated leaf that no gated leaf shares
  set root ""
  foreach name [lindex $chains 0] {
    if {[dict exists $gated_nets $name]} {
      break
    }
    set shared 1
    foreach chain $chains {
      if {$name ni $chain} {
        set shared 0
        break
      }
    }
    if {$shared} {
      set root $name
    }
  }
  if {$root eq ""} {
    return
  }

  set driver [net_driver [[ord::get_db_block] findNet $root]]
  set original [[$driver getMaster] getName]
  set best $original
  set best_gap [gate_lag $port_net]
  set first_gap $best_gap
  foreach name $masters {
    $driver swapMaster [[ord::get_db] findMaster $name]
    estimate_parasitics -placement
    set gap [gate_lag $port_net]
    if {abs($gap) < abs($best_gap)} {
      set best $name
      set best_gap $gap
    }
  }
  $driver swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
  puts [format "register tree: %s from %s to %s, gated registers %.1f ps later at the median, %.1f ps before" \
    [$driver getName] $original $best $best_gap $first_gap]
}

# FAR LEAVES
# The tree builder can leave a register leaf buffer far from part of its
# sinks, where a small group of registers is placed away from the rest of its
# tree (run P31: fabric leaves reached sinks 112 um away, and the register
# clock slew was 76.7 ps at TT). Each leaf buffer with a sink farther than
# max_distance (Manhattan) has its sinks cut at the widest gaps until each
# part spans at most max_distance (half perimeter), and its dummy loads are
# removed. The buffer moves to its first part's centre, and each other part
# gets a buffer of part_master on the leaf's input net at its own centre,
# whose driver becomes driver_master. The depth of the tree is unchanged, and
# the balance steps that follow see the new leaves.
proc gap_split {points limit} {
  set xs [lsort -integer [lmap p $points {lindex $p 0}]]
  set ys [lsort -integer [lmap p $points {lindex $p 1}]]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] == 1 || $dx + $dy <= $limit} {
    return [list $points]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [gap_split [lrange $sorted 0 [expr {$cut - 1}]] $limit] [gap_split [lrange $sorted $cut end] $limit]]
}

proc split_far_leaves {max_distance part_master driver_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set limit [expr {int($max_distance * 1000)}]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![is_buffer [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [clock_gate_sinks $net] {
      if {[is_flop [$iterm getInst]]} {
        lappend leaves $inst
        break
      }
    }
  }

  set split 0
  foreach leaf [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $leaves] {
    set net [[$leaf findITerm Y] getNet]
    lassign [iterm_centre [$leaf findITerm Y]] x y
    set points {}
    set loads {}
    set farthest 0
    foreach iterm [clock_gate_sinks $net] {
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend loads [$iterm getInst]
        continue
      }
      set point [iterm_centre $iterm]
      set farthest [expr {max($farthest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
      lappend points [concat $point [list $iterm]]
    }
    if {$farthest <= $limit} {
      continue
    }
    set input [[$leaf findITerm A] getNet]
    set touch [list [$input isDoNotTouch] [$net isDoNotTouch]]
    $input setDoNotTouch 0
    $net setDoNotTouch 0
    foreach load $loads {
      odb::dbInst_destroy $load
    }
    set parts [gap_split $points $limit]
    set insts [list $leaf]
    for {set i 1} {$i < [llength $parts]} {incr i} {
      set buffer [odb::dbInst_create $block [$db findMaster $part_master] [$leaf getName]_part$i]
      set part_net [odb::dbNet_create $block [$net getName]_part$i]
      $part_net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $part_net
      foreach point [lindex $parts $i] {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $part_net
      }
      $part_net setDoNotTouch [lindex $touch 1]
      lappend insts $buffer
    }
    $input setDoNotTouch [lindex $touch 0]
    $net setDoNotTouch [lindex $touch 1]
    foreach inst $insts part $parts {
      set xs [lmap p $part {lindex $p 0}]
      set ys [lmap p $part {lindex $p 1}]
      $inst setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      $inst setPlacementStatus PLACED
    }
    if {[llength $parts] > 1} {
      set driver [net_driver $input]
      if {$driver ne "NULL" && [is_buffer [[$driver getMaster] getName]]} {
        $driver swapMaster [$db findMaster $driver_master]
      }
    }
    puts [format "far leaf: %s, farthest sink %.1f um, %d parts, %d dummy loads removed" [$leaf getName] \
      [expr {$farthest / 1000.0}] [llength $parts] [llength $loads]]
    incr split
  }
  puts "far leaves split: $split"
}
