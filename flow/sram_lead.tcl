# SRAM CLOCK LEAD
# Sourced by the tree stage (flow/cts.tcl, placement estimates) and by the
# global-route stage's clock balance (flow/global_route.tcl, global routes).
#
# An SRAM needs 50 ps of hold, more than its feeding flops' clock-to-output
# and wires give, so its clock must not come after theirs, or hold buffers
# pile up on its inputs. Once the tree is balanced, each SRAM is set between
# SRAM_CLOCK_LEAD ps and one balance step more ahead of the earliest of its
# source flops: an SRAM that comes later climbs the tree a level a round, and
# one that comes earlier takes delay buffers in front of its pin, as far as
# its hold at FF allows (SRAM_FAST_RATIO of a step for each buffer). A climb
# hangs a tap buffer of the leaf's kind beside the driver of the new net,
# which drives the wire to the SRAM's own buffer, since that wire hung on an
# upper tree net had raised the net's slew from 24 to 78 ps and made a
# register 27 ps later (trial tree stage of run P24). Moving the SRAM's
# buffer to the driver instead left it a wire of up to 200 um to drive, and
# the SRAM 100 ps later than before the climb. A climb whose level gains no
# more than the tap costs is not taken; the SRAM then moves once to the net
# above the clock of its earliest source and climbs from there, since the
# vote can put it on another tree, as the capture comb for a staging SRAM
# whose earliest source is a register.
#
# SKEW FLOOR
# The SRAM clock pins are sinks of the core domain, whose skew is limited to
# 100 ps. Run P25 set them on placement estimates alone, with no bound, and
# its final database had row 1's holding SRAM 0 at 406.9 ps against a lane
# flop at 522.1 ps (skew 115.2 ps). No SRAM is now set earlier than the
# domain's latest sink less SRAM_SKEW_ROOM ps (see lead_sram_clocks): an
# SRAM under that floor takes delay buffers whatever its lead or hold, one
# within a step of it climbs no further, and the top registers under it take
# delay buffers on their own clock pins, so that no SRAM source lies under
# it. The step runs again on the global routes, where the clock wires are
# routed, so that the estimates' error is taken back before detailed routing.

proc sram_data_pins {sram} {
  set pins {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend pins [sta::find_pin "[$sram getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc sram_timing {sram} {
  set pins [sram_data_pins $sram]
  set earliest 1e9
  set first ""
  foreach start [get_fanin -to $pins -flat -startpoints_only] {
    if {[string match */CLK [get_full_name $start]] && [get_property $start arrival_max_rise] < $earliest} {
      set earliest [get_property $start arrival_max_rise]
      set first [string range [get_full_name $start] 0 end-4]
    }
  }
  if {$earliest == 1e9} {
    error "no flop feeds [$sram getName]"
  }
  set hold 1e9
  set setup 1e9
  foreach pin $pins {
    set hold [expr {min($hold, [get_property $pin slack_min])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  set arrival [get_property [sta::find_pin "[$sram getName]/clk"] arrival_max_rise]
  return [list $arrival $earliest $hold $setup $first]
}

# The latest rising arrival at a pin in one corner, read from the timer's
# arrival report, since get_property gives the latest over every loaded
# corner, which at the top is always SS.
proc scene_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r [-0-9.]+:(-?[0-9.]+)} $text - late]} {
    error "no rising arrival at [get_full_name $pin] at $scene in: $text"
  }
  return $late
}

# How far an SRAM's clock pin is ahead of its earliest source flop in one
# corner, and that flop's arrival.
proc scene_lead {sram scene} {
  set earliest 1e9
  foreach start [get_fanin -to [sram_data_pins $sram] -flat -startpoints_only] {
    if {[string match */CLK [get_full_name $start]]} {
      set earliest [expr {min($earliest, [scene_arrival $start $scene])}]
    }
  }
  if {$earliest == 1e9} {
    error "no flop feeds [$sram getName]"
  }
  set clock [scene_arrival [sta::find_pin "[$sram getName]/clk"] $scene]
  return [list [expr {$earliest - $clock}] $earliest]
}

# The net one level above the clock pin of a flop: the input of its leaf
# buffer, or the clock of its clock gate.
proc source_parent {name} {
  set flop [[ord::get_db_block] findInst $name]
  if {$flop eq "NULL"} {
    return NULL
  }
  set leaf [net_driver [[$flop findITerm CLK] getNet]]
  if {$leaf eq "NULL"} {
    return NULL
  }
  set input [$leaf findITerm [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]]
  set parent [$input getNet]
  if {$parent eq "NULL" || [net_driver $parent] eq "NULL"} {
    return NULL
  }
  return $parent
}

proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [sink_arrival $iterm]
    }
  }
  error "clock net [$net getName] has no driver"
}

proc climb_net {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![is_buffer [[$driver getMaster] getName]]} {
    return NULL
  }
  set above [[$driver findITerm A] getNet]
  if {[net_driver $above] eq "NULL"} {
    return NULL
  }
  return $above
}

# The clock pins of the top's core-domain registers, as {iterm arrival} each.
proc core_register_clocks {} {
  set clocks {}
  set unclocked 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL" || [[clock_source_net $net] getName] ne "core_clk"} {
      continue
    }
    set arrival [sink_arrival $clock]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr unclocked
      continue
    }
    lappend clocks [list $clock $arrival]
  }
  if {$unclocked} {
    puts "$unclocked core registers have no clock arrival and are left out of the floor"
  }
  if {![llength $clocks]} {
    error "no core register has a clock arrival"
  }
  return $clocks
}

# Top registers under the floor: each clock net's registers under it share
# delay buffers on their own clock pins, enough for the earliest of them, so
# that no register breaks the skew limit by itself and no SRAM source lies
# under the floor. Returns the count of registers raised.
proc raise_registers_under {clocks floor} {
  set step $::env(BALANCE_STEP)
  set nets [dict create]
  set count 0
  foreach entry $clocks {
    lassign $entry clock arrival
    if {$arrival < $floor} {
      dict lappend nets [[$clock getNet] getName] $entry
      incr count
    }
  }
  set block [ord::get_db_block]
  dict for {name entries} $nets {
    set first [lindex [lsort -real -index 1 $entries] 0 1]
    set buffers [expr {int(ceil(($floor - $first) / $step))}]
    set iterms [lmap entry $entries {lindex $entry 0}]
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    for {set i 0} {$i < $buffers} {incr i} {
      delay_pins [[lindex $iterms 0] getNet] $iterms $::env(BALANCE_BUFFER) $x $y register_floor_delay
    }
    puts [format "registers under the floor: %d on %s from %.1f ps take %d delay buffers" \
      [llength $iterms] $name $first $buffers]
  }
  return $count
}

# The later of the given sink and the lanes' latest internal flop (pin
# arrival and the internal insertion of the lane's SS view), as {arrival name}.
proc later_lane {latest name} {
  set internal [lane_internal_latency [lsearch -inline $::env(MACRO_LIBS_SS) *dru_lane*]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "dru_lane"} {
      set arrival [expr {[sink_arrival [$inst findITerm core_clk]] + $internal}]
      if {$arrival > $latest} {
        set latest $arrival
        set name "[$inst getName] internal flops"
      }
    }
  }
  return [list $latest $name]
}

# Sets every SRAM clock, in up to the given rounds, on the given parasitics
# (-placement or -global_routing). The floor counts from the top's latest
# core register and, with with_lanes, from the lanes' latest internal flop
# (pin arrival and the internal insertion of the lane's SS view) if that is
# later. The tree stage's step runs before the lanes are first aligned, when
# their spine is not yet set against the register trees, so it counts from
# the registers alone; the alignment then brings the lanes' latest internal
# flop to the top's latest register group. On global routes the lanes stand
# aligned from the tree stage and count too.
proc lead_sram_clocks {parasitics rounds with_lanes} {
  set block [ord::get_db_block]
  set adjusting [clock_buffers sram_clock_buffer]
  set step $::env(BALANCE_STEP)
  set taps [dict create]
  foreach buffer $adjusting {
    set tap [$block findInst [string map {buffer tap} [$buffer getName]]]
    if {$tap ne "NULL"} {
      dict set taps [$buffer getName] $tap
    }
  }
  set switched [dict create]
  set climbed [dict create]
  estimate_parasitics $parasitics
  set clocks [lsort -real -index 1 [core_register_clocks]]
  lassign [lindex $clocks end] latest_pin latest
  set latest_name [[$latest_pin getInst] getName]
  lassign [lindex $clocks 0] earliest_pin earliest
  if {$with_lanes} {
    lassign [later_lane $latest $latest_name] latest latest_name
  }
  set floor [expr {$latest - $::env(SRAM_SKEW_ROOM)}]
  puts [format "clock floor %.1f ps: latest core sink %.1f ps (%s) less %s ps; earliest register %.1f ps (%s)" \
    $floor $latest $latest_name $::env(SRAM_SKEW_ROOM) $earliest [[$earliest_pin getInst] getName]]
  set under [raise_registers_under $clocks $floor]
  puts "clock floor: $under registers under it"
  for {set round 0} {[llength $adjusting] && $round < $rounds} {incr round} {
    estimate_parasitics $parasitics
    set next {}
    set delays {}
    set moves {}
    foreach buffer $adjusting {
      set sram [[lindex [buffered_sinks [[$buffer findITerm Y] getNet]] 0] getInst]
      lassign [sram_timing $sram] arrival earliest hold setup first
      puts [format "SRAM clock round %d: %s clock %.1f ps, earliest source %.1f ps, hold %.1f ps, setup %.1f ps" \
        $round [$sram getName] $arrival $earliest $hold $setup]
      set lead [expr {$earliest - $::env(SRAM_CLOCK_LEAD) - $arrival}]
      if {$arrival < $floor} {
        if {$parasitics eq "-global_routing" && [dict size $climbed]} {
          puts [format "SRAM clock of %s is %.1f ps under the floor and stays after a climb" [$sram getName] [expr {$floor - $arrival}]]
          continue
        }
        set count [expr {int(ceil(($floor - $arrival) / $step))}]
        lappend delays [list $sram $buffer $count]
        lappend next $buffer
        puts [format "SRAM clock of %s is %.1f ps under the floor" [$sram getName] [expr {$floor - $arrival}]]
      } elseif {$lead < 0} {
        if {$arrival - $floor < $step} {
          puts "SRAM clock of [$sram getName] is held at the floor"
          continue
        }
        set from [$buffer findITerm A]
        if {[dict exists $taps [$buffer getName]]} {
          set from [[dict get $taps [$buffer getName]] findITerm A]
        }
        set above [climb_net [$from getNet]]
        set cost [expr {[dict exists $taps [$buffer getName]] ? 0 : $step}]
        if {$above eq "NULL" || [net_arrival [$from getNet]] - [net_arrival $above] <= $cost} {
          set above NULL
          if {![dict exists $switched [$buffer getName]]} {
            set above [source_parent $first]
            dict set switched [$buffer getName] 1
          }
          if {$above eq "NULL"} {
            puts "SRAM clock of [$sram getName] gains nothing from a climb"
            continue
          }
          puts "SRAM clock of [$sram getName] moves to the tree of $first"
        }
        lappend moves [list $buffer $above]
        dict set climbed [$buffer getName] 1
        lappend next $buffer
      } elseif {$lead >= $step} {
        # A delay buffer read 37 to 42 ps on global routes, twice the step,
        # so a delay after a climb can take the SRAM past its sources again,
        # and the two would alternate. On global routes a delay after any
        # climb of the session also meets the climb's edited nets without
        # routes, where the resizer stops (EST-0104); the routed repair sets
        # the floor again on the extraction.
        if {[dict exists $climbed [$buffer getName]] || ($parasitics eq "-global_routing" && [dict size $climbed])} {
          puts "SRAM clock of [$sram getName] stays after a climb"
          continue
        }
        set count [expr {min(int($lead / $step),
          int(($hold - $::env(SRAM_HOLD_GOAL)) / ($::env(SRAM_FAST_RATIO) * $step)))}]
        if {$count > 0} {
          lappend delays [list $sram $buffer $count]
          lappend next $buffer
        }
      }
    }

    # The delay buffers go in ahead of the moves, because the resizer stops
    # on parasitics that a database edit has left stale (EST-0104).
    foreach entry $delays {
      lassign $entry sram buffer count
      lassign [$buffer getLocation] x y
      for {set i 0} {$i < $count} {incr i} {
        set clock [$sram findITerm clk]
        delay_pins [$clock getNet] [list $clock] $::env(BALANCE_BUFFER) $x $y sram_clock_delay
      }
      puts "SRAM clock of [$sram getName] takes $count delay buffers"
    }
    foreach entry $moves {
      lassign $entry buffer net
      lassign [[net_driver $net] getLocation] x y
      set name [$buffer getName]
      if {![dict exists $taps $name]} {
        set tap [odb::dbInst_create $block [$buffer getMaster] [string map {buffer tap} $name]]
        set tap_net [odb::dbNet_create $block [string map {buffer tap_net} $name]]
        $tap_net setSigType CLOCK
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $tap_net
        [$tap findITerm Y] connect $tap_net
        $tap setPlacementStatus PLACED
        dict set taps $name $tap
      }
      set tap [dict get $taps $name]
      set input [$tap findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      $tap setLocation $x $y
    }
    set adjusting $next
  }
  if {[llength $adjusting]} {
    puts "SRAM clocks: [llength $adjusting] still adjusting after $rounds rounds"
  }
  estimate_parasitics $parasitics
  foreach buffer [clock_buffers sram_clock_buffer] {
    set sram [[lindex [buffered_sinks [[$buffer findITerm Y] getNet]] 0] getInst]
    lassign [sram_timing $sram] arrival earliest hold setup first
    puts [format "SRAM clock set: %s clock %.1f ps, earliest source %.1f ps (%s), floor %.1f ps, hold %.1f ps, setup %.1f ps" \
      [$sram getName] $arrival $earliest $first $floor $hold $setup]
  }
}

# ROUTED FLOOR
# The routed repair sets the SRAMs once more on the extraction, since from
# the global routes to the extraction of run P28 the register trees and SRAM
# clocks came 11 to 24 ps earlier and the lanes' latest flop 13 ps later, and
# the domain's skew came to 113.6 ps. An SRAM more than 1 ps under the floor
# (the latest core sink less the given room) gets the buffer that drives its
# clock pin swapped for the size and threshold voltage that bring it nearest
# above the floor, each tried in turn, since its window between the floor
# and its earliest source can be narrower than one delay buffer (staging
# SRAM 3 of run P28: 2.8 ps, against 19.4 ps from BUFx3 to BUFx2). Where no
# swap reaches the floor, the slowest is kept and a BUFx2 delay buffer goes
# in beside it in the next round. Top registers under the floor take delay
# buffers as on the earlier stages.
#
# An SRAM less than lead ps ahead of its earliest source flop gets its
# driver swapped the other way, if that driver clocks the SRAM alone (see
# lead_routed_sram). The timer's arrivals are the slow corner's, and the fast
# corner keeps less of the lead (run P30: row 0's metadata SRAM came level
# with its source at SS and 1.4 ps after it at FF; run P32: staging SRAM 0
# was 11.0 ps ahead at SS and 1.5 ps after at FF). With fast given as {scene
# lead}, the lead is also judged in that corner's scene, and an SRAM short of
# either lead is swapped.
#
# With keep given, a driver takes only the masters for which the command
# keep, called with the driver swapped to that master, returns 1.
proc floor_sram_clocks_routed {room lead rounds {keep {}} {fast {}}} {
  set block [ord::get_db_block]
  set candidates {}
  foreach size {x2 x3 x4 x6f x8 x12f} {
    foreach vt {SL L R} {
      lappend candidates BUF${size}_ASAP7_75t_$vt
    }
  }
  set clocks [lsort -real -index 1 [core_register_clocks]]
  lassign [lindex $clocks end] latest_pin latest
  set latest_name [[$latest_pin getInst] getName]
  lassign [later_lane $latest $latest_name] latest latest_name
  set floor [expr {$latest - $room}]
  puts [format "routed clock floor %.1f ps: latest core sink %.1f ps (%s) less %s ps" $floor $latest $latest_name $room]
  set under [raise_registers_under $clocks $floor]
  puts "routed clock floor: $under registers under it"
  set srams [lmap inst [$block getInsts] {expr {[string match fakeram* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  set swapped [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    foreach sram $srams {
      set clock [$sram findITerm clk]
      set arrival [sink_arrival $clock]
      lassign [sram_timing $sram] - earliest hold setup first
      puts [format "routed SRAM clock round %d: %s clock %.1f ps, earliest source %.1f ps, floor %.1f ps, hold %.1f ps" \
        $round [$sram getName] $arrival $earliest $floor $hold]
      set driver [net_driver [$clock getNet]]
      set name [$driver getName]
      if {$arrival >= $floor - 1.0} {
        set short [expr {$arrival > $earliest - $lead}]
        if {[llength $fast]} {
          lassign $fast scene fast_lead
          set fast_figure [lindex [scene_lead $sram $scene] 0]
          puts [format "routed SRAM clock round %d: %s %.1f ps ahead at %s" $round [$sram getName] $fast_figure $scene]
          set short [expr {$short || $fast_figure < $fast_lead}]
        }
        if {$short && ![dict exists $swapped $name]} {
          dict set swapped $name 1
          lead_routed_sram $sram $driver $floor $lead [usable_masters $driver $candidates $keep] $fast
          incr changed
        }
        continue
      }
      if {![dict exists $swapped $name]} {
        dict set swapped $name 1
        set original [[$driver getMaster] getName]
        set best {}
        set slowest {}
        foreach master [usable_masters $driver $candidates $keep] {
          replace_cell $name $master
          set trial [sink_arrival $clock]
          if {$slowest eq "" || $trial > [lindex $slowest 1]} {
            set slowest [list $master $trial]
          }
          if {$trial >= $floor - 1.0 && ($best eq "" || $trial < [lindex $best 1])} {
            set best [list $master $trial]
          }
        }
        set choice [expr {$best ne "" ? $best : $slowest}]
        replace_cell $name [lindex $choice 0]
        puts [format "routed SRAM clock of %s: %s from %s to %s, %.1f ps" \
          [$sram getName] $name $original [lindex $choice 0] [lindex $choice 1]]
      } else {
        lassign [$driver getLocation] x y
        delay_pins [$clock getNet] [list $clock] BUFx2_ASAP7_75t_SL $x $y sram_routed_delay
        puts "routed SRAM clock of [$sram getName]: a delay buffer after $name"
      }
      incr changed
    }
    if {!$changed} {
      break
    }
  }
}

proc usable_masters {driver candidates keep} {
  if {![llength $keep]} {
    return $candidates
  }
  set original [$driver getMaster]
  set usable {}
  foreach name $candidates {
    $driver swapMaster [[ord::get_db] findMaster $name]
    if {[{*}$keep $driver]} {
      lappend usable $name
    }
  }
  $driver swapMaster $original
  return $usable
}

# Swaps the driver of a late SRAM's clock pin for the candidate that sets the
# pin the given lead ahead of its earliest source with the least move, or,
# where none reaches the lead, earliest above the floor. With fast given as
# {scene lead}, a candidate must also keep that lead in that corner. Each
# move towards the floor adds to the core skew, whose 100 ps the floor's room
# bounds only as well as the lane view's insertion matches the lane's flops.
# A driver with other sinks is left alone.
proc lead_routed_sram {sram driver floor lead candidates {fast {}}} {
  set clock [$sram findITerm clk]
  set name [$driver getName]
  set sinks 0
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {$sinks != 1} {
    puts "routed SRAM lead of [$sram getName]: $name clocks $sinks pins, left as it is"
    return
  }
  lassign [sram_timing $sram] arrival earliest
  if {[llength $fast]} {
    lassign $fast scene fast_lead
    set fast_earliest [lindex [scene_lead $sram $scene] 1]
  }
  set original [[$driver getMaster] getName]
  set nearest {}
  set earliest_above [list $original $arrival]
  foreach master $candidates {
    replace_cell $name $master
    set trial [sink_arrival $clock]
    if {$trial < $floor} {
      continue
    }
    set leads [expr {$trial <= $earliest - $lead}]
    if {[llength $fast]} {
      set fast_trial [scene_arrival [sta::find_pin "[$sram getName]/clk"] $scene]
      set leads [expr {$leads && $fast_trial <= $fast_earliest - $fast_lead}]
    }
    if {$leads && ($nearest eq "" || $trial > [lindex $nearest 1])} {
      set nearest [list $master $trial]
    }
    if {$trial < [lindex $earliest_above 1]} {
      set earliest_above [list $master $trial]
    }
  }
  set best [expr {$nearest ne "" ? $nearest : $earliest_above}]
  replace_cell $name [lindex $best 0]
  lassign [sram_timing $sram] arrival earliest
  set fast_note ""
  if {[llength $fast]} {
    set fast_figure [lindex [scene_lead $sram $scene] 0]
    set fast_note [format ", %.1f ps ahead at %s%s" $fast_figure $scene \
      [expr {$fast_figure < $fast_lead ? " (short of $fast_lead ps)" : ""}]]
  }
  puts [format "routed SRAM lead of %s: %s from %s to %s, clock %.1f ps, earliest source %.1f ps%s%s" \
    [$sram getName] $name $original [lindex $best 0] $arrival $earliest \
    [expr {$arrival > $earliest - $lead ? ", short of the $lead ps lead" : ""}] $fast_note]
}
