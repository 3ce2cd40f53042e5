# The top's clock structure around the tree builder's register trees.
#
# The lane clock pins face the centre channel. They are taken off the tree
# builder and fed by a spine of the project's own: a chain of buffers from the
# clock port along the west strip and the centre line to a root at the middle
# lane column, then one buffer for each pair of columns and one leaf buffer for
# each column, which drives the two facing pins across the channel. The top's
# registers are then balanced to the lanes' internal flops: early leaf groups
# of the register trees get delay buffers ahead of their driver, and the whole
# register tree or the spine is delayed at its start until the lanes' latest
# internal flops and the top's latest registers arrive together.

proc spine_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc spine_buffer {name master x y in out} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in
  [$inst findITerm Y] connect $out
  return $inst
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One strong buffer beside the clock port takes every load of the port's net,
# so that the lanes and the registers share it. Returns its output net.
proc buffer_clock_port {port_net master} {
  set port_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  delay_pins $port_net $loads $master [expr {[$port_box xMax] + 2000}] [expr {[$port_box yMax] + 2000}] clock_port
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  error "no buffer on [$port_net getName]"
}

# Builds the spine to the given lane clock pins, from the given net of the
# clock (the port's buffer). Distances are in database units.
proc build_lane_spine {root_net lane_pins step strip_offset} {
  set block [ord::get_db_block]
  set columns [dict create]
  set ys {}
  foreach iterm $lane_pins {
    lassign [iterm_xy $iterm] x y
    dict lappend columns $x $iterm
    lappend ys $y
  }
  set xs [lsort -integer [dict keys $columns]]
  set channel_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set root_x [lindex $xs [expr {[llength $xs] / 2}]]

  # Chain: north from the port along the west strip, then east on the centre
  # line, one buffer every step after the port's own buffer, the last of them
  # the root. A chain buffer beside the port buffer added a stage of 26 ps to
  # the lanes for no wire (run P8).
  set port_box [[lindex [[lindex [[clock_source_net $root_net] getBTerms] 0] getBPins] 0] getBBox]
  set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2 + $strip_offset}]
  set start_y [$port_box yMax]
  set vertical [expr {$channel_y - $start_y}]
  set length [expr {$vertical + $root_x - $start_x}]
  set net $root_net
  set stages [expr {int(ceil(double($length) / $step))}]
  for {set i 0} {$i < $stages - 1} {incr i} {
    set distance [expr {($i + 1) * $length / $stages}]
    if {$distance <= $vertical} {
      set x $start_x
      set y [expr {$start_y + $distance}]
    } else {
      set x [expr {$start_x + $distance - $vertical}]
      set y $channel_y
    }
    set next [spine_net lane_clock_spine$i]
    spine_buffer lane_clock_spine_buffer$i BUFx24_ASAP7_75t_SL $x $y $net $next
    set net $next
  }
  set trunk [spine_net lane_clock_trunk]
  spine_buffer lane_clock_root BUFx24_ASAP7_75t_SL $root_x $channel_y $net $trunk

  # Columns in pairs from both ends, the middle one alone when the count is
  # odd, so that every column sees the same number of stages.
  set groups {}
  set low 0
  set high [expr {[llength $xs] - 1}]
  while {$low <= $high} {
    if {$high - $low == 0} {
      lappend groups [list [lindex $xs $low]]
    } elseif {$high - $low == 2} {
      lappend groups [list [lindex $xs [expr {$low + 1}]]]
      lappend groups [list [lindex $xs $low] [lindex $xs $high]]
      break
    } else {
      lappend groups [list [lindex $xs $low] [lindex $xs [expr {$low + 1}]]]
      if {$high - 1 > $low + 1} {
        lappend groups [list [lindex $xs [expr {$high - 1}]] [lindex $xs $high]]
      }
    }
    incr low 2
    incr high -2
  }
  # A pair's branch stands between its columns. A lone column's branch stands
  # half the pairs' wire length from the root, so that its leaf gets the same
  # length of wire as the others.
  set wire 0
  foreach group $groups {
    if {[llength $group] == 2} {
      set mid_x [expr {([lindex $group 0] + [lindex $group 1]) / 2}]
      set wire [expr {max($wire, abs($mid_x - $root_x) + abs([lindex $group 1] - $mid_x))}]
    }
  }
  set g 0
  set c 0
  foreach group $groups {
    set mid_x [expr {[tcl::mathop::+ {*}$group] / [llength $group]}]
    if {[llength $group] == 1} {
      set mid_x [expr {$mid_x + $wire / 2}]
    }
    set mid [spine_net lane_clock_branch$g]
    spine_buffer lane_clock_branch_buffer$g BUFx16f_ASAP7_75t_SL $mid_x $channel_y $trunk $mid
    foreach x $group {
      set leaf [spine_net lane_clock_leaf$c]
      spine_buffer lane_clock_leaf_buffer$c BUFx12f_ASAP7_75t_SL $x $channel_y $mid $leaf
      foreach iterm [dict get $columns $x] {
        $iterm connect $leaf
      }
      incr c
    }
    incr g
  }
  puts "lane clock spine: [expr {$stages - 1}] chain buffers and the root, [llength $groups] branches, $c columns"
}

# The net that a clock net comes from, through buffers and clock gates.
proc clock_source_net {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[$driver getMaster] getName]
    if {[is_buffer $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return $net
    }
  }
}

# The instance that drives a net, or NULL.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc sink_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# Leaf drivers of the port's registers: buffers and clock gates whose output
# net holds register clock pins. Returns {inst input_iterm mean} each. SRAM
# clock pins are left out, since the SRAMs are set ahead of their source
# flops on their own (flow/cts.tcl), and balancing raised them towards the
# registers' target.
proc leaf_groups {port_net} {
  set groups {}
  set root [$port_net getName]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_buffer $master]} {
      set input [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } else {
      continue
    }
    set out [[$inst getMaster] findMTerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    set net [[$inst getITerm $out] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
      set sink_master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match SDF* [$sink_master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set sum [expr {$sum + [sink_arrival $iterm]}]
        incr count
      }
    }
    if {$count && [[clock_source_net $net] getName] eq $root} {
      lappend groups [list $inst $input [expr {$sum / $count}]]
    }
  }
  return $groups
}

# One buffer between a net and some of its sink pins.
proc delay_pins {net iterms master x y name} {
  set pins [lmap iterm $iterms {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  insert_buffer -buffer_cell $master -net [sta::find_net [$net getName]] -load_pins $pins \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name ${name}_buffer -net_name $name
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# Delay buffers for every leaf group that is more than window ps earlier than
# the given percentile of the group means, one buffer for each step ps. The
# delay that all groups below a tree buffer or clock gate need is placed once,
# ahead of that buffer, and each group takes only the rest. Padding every
# group on its own cost 2,016 buffers at the top (8.4 mW, run P18), nearly all
# of them in front of clock gate clones that the tree builder's gate tree
# brings early by a similar amount.
proc tree_driver {iterm} {
  set net [$iterm getNet]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $master] || [string match ICG* $master]} {
        return $inst
      }
      return NULL
    }
  }
  return NULL
}

proc tree_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# The target is kept from the first round, since groups that one round
# raised past it would raise the percentile of the next (run P18: 343.7 and
# then 352.6 ps at the tree stage). A delay buffer in front of a single pin
# (a tree buffer or a clock gate) is BALANCE_PIN_BUFFER where that is given;
# the rest that a group takes on its register pins stays with master.
proc raise_early_groups {port_net fraction window step master {target {}}} {
  set pin_master [expr {[info exists ::env(BALANCE_PIN_BUFFER)] ? $::env(BALANCE_PIN_BUFFER) : $master}]
  set groups [leaf_groups $port_net]
  if {$target eq ""} {
    set target [percentile [lmap g $groups {lindex $g 2}] $fraction]
  }

  # Delay each group needs, in buffers
  # The read-return capture comb is aimed CAPTURE_LEAD ps earlier. Its hold
  # at FF is mended with BUFx2 of about 13 ps at FF and 33 ps at SS, so each
  # picosecond that it arrives later at FF costs more setup at SS than the
  # later clock gives back.
  set own [dict create]
  foreach group $groups {
    lassign $group inst input mean
    set goal $target
    if {[info exists ::env(CAPTURE_LEAD)] && [string match capture_clock_leaf_buffer* [$inst getName]]} {
      set goal [expr {$target - $::env(CAPTURE_LEAD)}]
    }
    set count 0
    if {$mean < $goal - $window} {
      set count [expr {max(1, int(round(($goal - $mean) / $step)))}]
    }
    dict set own [$inst getName] $count
  }

  # Tree above the groups, each node needing the least of what lies below it
  set need [dict create]
  set parent [dict create]
  set nodes {}
  foreach group $groups {
    set inst [lindex $group 0]
    set count [dict get $own [$inst getName]]
    while {$inst ne "NULL"} {
      set name [$inst getName]
      if {[dict exists $need $name]} {
        if {$count >= [dict get $need $name]} {
          break
        }
      } else {
        lappend nodes $inst
        set up [tree_driver [tree_input $inst]]
        dict set parent $name $up
      }
      dict set need $name $count
      set inst [dict get $parent $name]
    }
  }

  # A node that also feeds a buffer, clock gate or macro outside these groups,
  # such as the lane spine, takes no delay. The tree builder's dummy loads
  # are left out.
  foreach inst $nodes {
    set master_name [[$inst getMaster] getName]
    set out [$inst findITerm [expr {[string match ICG* $master_name] ? "GCLK" : "Y"}]]
    foreach iterm [[$out getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      if {[dict exists $need [$load getName]] || [string match fakeram* $load_master]
          || !([is_buffer $load_master] || [string match ICG* $load_master] || [[$load getMaster] isBlock])} {
        continue
      }
      set up $inst
      while {$up ne "NULL" && [dict get $need [$up getName]] > 0} {
        dict set need [$up getName] 0
        set up [dict get $parent [$up getName]]
      }
    }
  }

  set added 0
  set shared 0
  foreach inst $nodes {
    set name [$inst getName]
    set up [dict get $parent $name]
    set count [dict get $need $name]
    if {$up ne "NULL" && [dict exists $need [$up getName]]} {
      set count [expr {$count - [dict get $need [$up getName]]}]
    }
    lassign [$inst getLocation] x y
    set input [tree_input $inst]
    for {set i 0} {$i < $count} {incr i} {
      delay_pins [$input getNet] [list $input] $pin_master $x $y clock_balance
      incr added
      if {![dict exists $own $name]} {
        incr shared
      }
    }

    # A group whose driver also feeds further tree nodes takes the rest of
    # its delay on its register pins alone.
    if {![dict exists $own $name]} {
      continue
    }
    set rest [expr {[dict get $own $name] - [dict get $need $name]}]
    if {$rest <= 0} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    set out [[$inst findITerm [expr {[string match ICG* $master_name] ? "GCLK" : "Y"}]] getNet]
    set registers {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $need [[$iterm getInst] getName]]} {
        lappend registers $iterm
      }
    }
    for {set i 0} {$i < $rest} {incr i} {
      delay_pins [[lindex $registers 0] getNet] $registers $master $x $y clock_balance
      incr added
    }
  }
  puts [format "balance: %d leaf groups, target %.1f ps, %d delay buffers, %d of them shared by several groups" \
    [llength $groups] $target $added $shared]
  return $target
}

# Leaf buffers of the tree builder, each with the names of the leaf groups
# that it clocks: itself when it drives registers, its clock gates when it
# drives gates.
proc tree_leaves {groups} {
  set leaves [dict create]
  foreach group $groups {
    lassign $group inst input
    set leaf $inst
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set leaf [tree_driver $input]
    }
    if {$leaf ne "NULL" && [string match clkbuf_* [$leaf getName]]} {
      dict lappend leaves [$leaf getName] [$inst getName]
    }
  }
  return $leaves
}

proc leaf_kind {name} {
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return gate
    }
  }
  return register
}

# Median and latest group mean, and the largest slew at the loads, of each
# leaf at the present sizes.
proc leaf_figures {port_net leaves} {
  estimate_parasitics $::clock_parasitics
  set means [dict create]
  foreach group [leaf_groups $port_net] {
    dict set means [[lindex $group 0] getName] [lindex $group 2]
  }
  set figures [dict create]
  dict for {name members} $leaves {
    set values [lmap member $members {dict get $means $member}]
    set inst [[ord::get_db_block] findInst $name]
    set slew 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    dict set figures $name [list [percentile $values 0.5] [tcl::mathfunc::max {*}$values] $slew]
  }
  return [list $figures [dict values $means]]
}

# The tree builder gives every leaf buffer the same master, so a leaf with a
# light load, such as gates of few registers each, arrives up to 40 ps before
# the others (run P30), and every group below it took a balance buffer of its
# own. Each leaf whose groups lie early at the median takes the smaller
# master, among the given ones from strong to weak, that brings that median
# nearest the given percentile of all groups, as long as none of its groups
# passes the latest group of the tree and no load sees more slew than the
# worst load of its kind, gate or register, saw before. The gate leaves
# already give their gates 60 to 82 ps at SS (run P30), so a common limit
# either froze them or let register clock pins reach that. Each master is
# tried on every leaf at once, and the choice is made from those readings.
proc slow_early_leaves {port_net fraction masters} {
  set leaves [tree_leaves [leaf_groups $port_net]]
  lassign [leaf_figures $port_net $leaves] before means
  set target [percentile $means $fraction]
  set ceiling [tcl::mathfunc::max {*}$means]
  set slew_limit [dict create gate 0.0 register 0.0]
  dict for {name figures} $before {
    set kind [leaf_kind $name]
    dict set slew_limit $kind [expr {max([dict get $slew_limit $kind], [lindex $figures 2])}]
  }

  set early {}
  set chosen [dict create]
  dict for {name figures} $before {
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    if {[lindex $figures 0] < $target && [lsearch $masters $master] >= 0} {
      lappend early $name
      dict set chosen $name [list $master [expr {$target - [lindex $figures 0]}]]
    }
  }
  if {![llength $early]} {
    return
  }
  set original $chosen

  # Readings, one master at a time on every early leaf stronger than it
  foreach master [lrange $masters 1 end] {
    set tried {}
    foreach name $early {
      set inst [[ord::get_db_block] findInst $name]
      if {[lsearch $masters [lindex [dict get $original $name] 0]] < [lsearch $masters $master]} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        lappend tried $name
      }
    }
    if {![llength $tried]} {
      continue
    }
    set figures [lindex [leaf_figures $port_net [dict filter $leaves script {name members} {expr {$name in $tried}}]] 0]
    foreach name $tried {
      lassign [dict get $figures $name] median latest slew
      if {$latest <= $ceiling && $slew <= [dict get $slew_limit [leaf_kind $name]] && abs($target - $median) < abs([lindex [dict get $chosen $name] 1])} {
        dict set chosen $name [list $master [expr {$target - $median}]]
      }
      set inst [[ord::get_db_block] findInst $name]
      $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $original $name] 0]]
    }
  }

  set resized 0
  foreach name $early {
    set master [lindex [dict get $chosen $name] 0]
    if {$master ne [lindex [dict get $original $name] 0]} {
      [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
      incr resized
    }
  }
  lassign [leaf_figures $port_net $leaves] after means
  puts [format "early leaves: %d of %d below %.1f ps at their median, %d of them resized, groups from %.1f to %.1f ps, latest %.1f ps" \
    [llength $early] [dict size $leaves] $target $resized [tcl::mathfunc::min {*}$means] [percentile $means $fraction] [tcl::mathfunc::max {*}$means]]
}

# Takes a delay buffer out: its loads go back onto its input net. On global
# routes the resizer's own remove_buffers left the merged net without a route
# (34,691 ps at the registers), and any resizer command after a removal in the
# database stops on EST-0104, so a removal is the last edit of a session's
# balancing (align_lanes) and the session writes its database after it.
proc remove_clock_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc clock_buffers {prefix} {
  return [lmap inst [[ord::get_db_block] getInsts] {expr {[string match ${prefix}* [$inst getName]] ? $inst : [continue]}}]
}

# Aligns the lanes' latest internal flops and the top's latest register
# groups (the given percentile) within half a step, with buffers near the
# port at the start of the register trees or of the spine. The later side
# first loses its own delay buffers, so that the insertion stays as low as
# the alignment allows, and no buffer is added after a removal (see
# remove_clock_buffer). Otherwise the earlier side gains buffers.
# Arrivals come from ::clock_parasitics: placement estimates at the tree
# stage, global routes at the global-route stage.
set ::clock_parasitics -placement

proc align_lanes {root_net lane_pins internal fraction step master} {
  set spine_start [[ord::get_db_block] findInst lane_clock_spine_buffer0]
  if {$spine_start eq "NULL"} {
    set spine_start [[ord::get_db_block] findInst lane_clock_root]
  }
  set port_net [clock_source_net $root_net]
  set port_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
  set x [expr {[$port_box xMax] + 4000}]
  set y [expr {[$port_box yMax] + 4000}]
  for {set round 0} {$round < 30} {incr round} {
    estimate_parasitics $::clock_parasitics
    set top [percentile [lmap g [leaf_groups $port_net] {lindex $g 2}] $fraction]
    set lane 0.0
    foreach iterm $lane_pins {
      set lane [expr {max($lane, [sink_arrival $iterm] + $internal)}]
    }
    puts [format "align round %d: top %.1f ps, lane flops %.1f ps" $round $top $lane]
    set later [expr {$lane > $top ? "lane" : "register"}]
    if {abs($lane - $top) <= $step / 2} {
      return
    }
    set own [clock_buffers ${later}_clock_delay]
    if {[llength $own]} {
      # Arrivals read after a removal in the database are stale on global
      # routes (583 ps read, 611 ps on a fresh route in run P9), so the
      # buffers that the difference calls for go at once, and the alignment
      # ends there.
      set count [expr {min([llength $own], max(1, int(round(abs($lane - $top) / $step))))}]
      foreach inst [lrange $own 0 [expr {$count - 1}]] {
        remove_clock_buffer $inst
      }
      puts [format "align: %d %s delay buffers taken out" $count $later]
      return
    }
    set count [expr {max(1, int(abs($lane - $top) / $step))}]
    if {$lane > $top} {
      # Each new buffer goes between the root net and every load of it but
      # the spine's entry.
      for {set i 0} {$i < $count} {incr i} {
        set loads {}
        foreach iterm [$root_net getITerms] {
          if {[$iterm isInputSignal] && [$iterm getInst] ne $spine_start} {
            lappend loads $iterm
          }
        }
        delay_pins $root_net $loads $master $x $y register_clock_delay
      }
    } else {
      for {set i 0} {$i < $count} {incr i} {
        delay_pins [[$spine_start findITerm A] getNet] [list [$spine_start findITerm A]] $master $x $y lane_clock_delay
      }
    }
  }
  error "lanes and registers not aligned after 30 rounds"
}

# The lanes' internal insertion at the slow corner, from the lane's Liberty.
# The view leaves out derates, and the pin arrivals that it is added to carry
# the late OCV derate, so it takes the derate too (without it the top was
# aligned 11 ps early in run P10).
# The view gives it as a table over the clock pin's slew, read here at the
# 30 ps that the spine's leaf buffers give the lane pins.
proc lane_internal_latency {liberty} {
  set text [read [open $liberty]]
  if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
    return [expr {$value * 1.05}]
  }
  if {![regexp {max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)} $text -> index values]} {
    error "no max_clock_tree_path in $liberty"
  }
  set slews [split [string map {" " ""} $index] ,]
  set delays [split [string map {" " ""} $values] ,]
  set slew 30.0
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set low [lindex $slews [expr {$i - 1}]]
    set high [lindex $slews $i]
    if {$slew <= $high || $i == [llength $slews] - 1} {
      set low_delay [lindex $delays [expr {$i - 1}]]
      set high_delay [lindex $delays $i]
      set value [expr {$low_delay + ($slew - $low) * ($high_delay - $low_delay) / ($high - $low)}]
      return [expr {$value * 1.05}]
    }
  }
  error "max_clock_tree_path in $liberty has one point"
}

# Leaf group means and lane pin arrivals at the slow corner, for the record.
proc report_clock_balance {port_net lane_pins internal file} {
  set means [lsort -real [lmap g [leaf_groups $port_net] {lindex $g 2}]]
  set out [open $file w]
  puts $out [format "register leaf groups: %d, mean arrival min %.1f, median %.1f, max %.1f ps" \
    [llength $means] [lindex $means 0] [percentile $means 0.5] [lindex $means end]]
  puts $out [format "lane internal insertion %.1f ps" $internal]
  foreach iterm $lane_pins {
    set arrival [sink_arrival $iterm]
    puts $out [format "lane %s pin %.1f ps, latest internal flop %.1f ps" [[$iterm getInst] getName] $arrival [expr {$arrival + $internal}]]
  }
  close $out
}

# The top's register trees scale from SS to FF like cells and the spine more
# like wire, so at FF the top's registers arrive earlier against the lanes
# than at SS, where the tree is balanced, and the flat run read 12 ps less
# hold into the lanes than the lanes' views (run P10). Hold into the lanes is
# repaired with the given margin more, which their setup slack of some 300 ps
# pays for.
proc lane_hold_margin {uncertainty} {
  if {![info exists ::env(LANE_HOLD_MARGIN)]} {
    return {}
  }
  set pins [get_pins -quiet -filter "name == core_clk" -of_objects [get_cells -quiet -filter "ref_name == dru_lane" *]]
  if {[llength $pins]} {
    set_clock_uncertainty -hold [expr {$uncertainty + $::env(LANE_HOLD_MARGIN)}] $pins
  }

  # Fabric registers
  # In scan shift every clock gate is open, so the mean fabric clock arrival
  # that the fabric port budgets count from sits about 7 ps earlier than in
  # func, and hold from the AHB inputs is that much tighter. Repair runs in
  # func alone, so the fabric registers are repaired with a margin that
  # covers the difference (shift hold at ahb_haddr[7] read -3.2 ps on a
  # trial global route of run P20).
  if {[info exists ::env(FABRIC_HOLD_MARGIN)]} {
    set fabric [all_registers -clock fabric_clk -clock_pins]
    if {[llength $fabric]} {
      set_clock_uncertainty -hold [expr {$uncertainty + $::env(FABRIC_HOLD_MARGIN)}] $fabric
      set pins [concat $pins $fabric]
    }
  }
  return $pins
}

# The read-return capture flops stand in one column along the west edge. They
# get a comb of their own, a root at the column's middle, a branch buffer for
# every few leaves and a leaf buffer for every few flops right beside them, so
# that their clock is made of cells like the rest of the register tree. The
# tree builder had given them leaf wires of 23 ps at SS and 25 ps at FF, which
# do not scale between the corners as cells do, and the flops came 21 ps early
# at SS and 2 ps late at FF against the port budgets' mean (run P10).
proc build_capture_comb {net clock_pins group branch_size} {
  set points {}
  foreach iterm $clock_pins {
    lappend points [concat [iterm_xy $iterm] [list $iterm]]
  }
  set points [lsort -integer -index 1 $points]

  set leaves {}
  for {set first 0} {$first < [llength $points]} {incr first $group} {
    set members [lrange $points $first [expr {$first + $group - 1}]]
    set x [expr {[tcl::mathfunc::max {*}[lmap point $members {lindex $point 0}]] + 2000}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members]}]
    set leaf [spine_net capture_clock_leaf[llength $leaves]]
    foreach point $members {
      [lindex $point 2] connect $leaf
    }
    lappend leaves [list $x $y $leaf]
  }

  set ys [lmap leaf $leaves {lindex $leaf 1}]
  set root_x [expr {[tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 0}]] + 2000}]
  set root_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set trunk [spine_net capture_clock_trunk]
  spine_buffer capture_clock_root BUFx24_ASAP7_75t_SL $root_x $root_y $net $trunk

  set branches 0
  for {set first 0} {$first < [llength $leaves]} {incr first $branch_size} {
    set members [lrange $leaves $first [expr {$first + $branch_size - 1}]]
    set y [expr {[tcl::mathop::+ {*}[lmap leaf $members {lindex $leaf 1}]] / [llength $members]}]
    set branch [spine_net capture_clock_branch$branches]
    spine_buffer capture_clock_branch_buffer$branches BUFx16f_ASAP7_75t_SL $root_x $y $trunk $branch
    foreach leaf $members {
      lassign $leaf x y leaf_net
      spine_buffer capture_clock_leaf_buffer[string range [$leaf_net getName] 18 end] BUFx8_ASAP7_75t_SL $x $y $branch $leaf_net
    }
    incr branches
  }
  puts "capture comb: [llength $points] flops, [llength $leaves] leaves, $branches branches"
}
