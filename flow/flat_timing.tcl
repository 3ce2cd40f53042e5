set corner $::env(CORNER)
set model $::env(MODEL)
set out_dir $::env(OUT_DIR)
set stem $out_dir/$model.[string tolower $corner]
file mkdir $out_dir
set summary [open $stem.txt w]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

# Figures and the verdict go to the log and to a summary of their own.
proc say {line} {
  puts $line
  puts $::summary $line
}

proc figure {name value} {
  say "$name $value"
}

proc verdict {} {
  foreach failure $::failures {
    say "FAIL $failure"
  }
  set result [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  if {$::model eq "flat"} {
    say "flat timing at $::corner: $result"
  } else {
    say "abstract hop timing at $::corner (reference for the flat run): $result"
  }
  close $::summary
  exit [expr {$result eq "FAIL"}]
}

proc need {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

# A SPEF names its own hierarchy divider, which the reader must take over.
# Coupling capacitors are kept as such, because the default reduction to
# ground silently drops those on a port node of a SPEF read under -path: a
# lane output with a long route to its pin then drove 1.4 fF in place of
# 5.0 fF. They still count as grounded in the delay calculation.
proc read_parasitics {spef args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} [need $spef]] 1]
  sta::set_path_divider $divider
  read_spef -keep_capacitive_coupling {*}$args $spef
  sta::set_path_divider /
}

proc ps {value} {
  return [format %.1f $value]
}

# Slack in ps, or an empty string for a pin on no constrained path.
proc pin_slack {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Every name of one kind must match one entry of the expected list, and each
# entry must match as many names as it gives. The matched names are returned.
proc check_expected {kind names} {
  set counts [dict create]
  set listed {}
  set unlisted {}
  foreach name $names {
    set entries {}
    foreach entry $::expected {
      lassign $entry entry_kind count pattern
      if {$entry_kind eq $kind && [regexp "^(?:$pattern)\$" $name]} {
        lappend entries $pattern
      }
    }
    if {[llength $entries] == 1} {
      dict incr counts [lindex $entries 0]
      lappend listed $name
    } elseif {[llength $entries] > 1} {
      fail "$kind $name matches [llength $entries] entries of the expected list"
    } else {
      lappend unlisted $name
    }
  }
  foreach entry $::expected {
    lassign $entry entry_kind count pattern
    if {$entry_kind ne $kind} {
      continue
    }
    set found [expr {[dict exists $counts $pattern] ? [dict get $counts $pattern] : 0}]
    say "expected $kind $pattern: $found of $count"
    if {$count eq "some" ? $found == 0 : $found != $count} {
      fail "expected $kind $pattern matches $found, the list gives $count"
    }
  }
  figure ${kind}s_unlisted [llength $unlisted]
  foreach name [lrange $unlisted 0 19] {
    fail "$kind $name is not on the expected list"
  }
  if {[llength $unlisted] > 20} {
    fail "[expr {[llength $unlisted] - 20}] more of kind $kind are not on the expected list"
  }
  return $listed
}

# Loads are the leaf input pins and top output ports on a driver's net. A
# port's net carries the port's name, and a pin without a net gives NULL.
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "driver $name is not in the netlist"
  }
  if {$net in {"" NULL}} {
    return 0
  }
  set loads 0
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    set direction [get_property $pin direction]
    if {[$pin is_top_level_port] ? $direction eq "output" : [$pin is_leaf] && $direction eq "input"} {
      incr loads
    }
  }
  $connected finish
  return $loads
}

if {[catch {
  # EXPECTED LIST
  set expected {}
  set file [open [need $::env(EXPECTED)]]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(driver|hop) (flat|abstract|both) (\d+|some) (\S+) (\S.*)$} $line -> kind run count pattern reason]} {
      error "unparsed line $number of $::env(EXPECTED): $line"
    }
    if {$run eq "both" || $run eq $model} {
      lappend expected [list $kind $count $pattern $reason]
    }
  }
  close $file

  # LIBRARIES
  set library_dir $::env(PLATFORM_DIR)/lib/NLDM
  set release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  foreach vt $::env(VT_TAGS) {
    dict for {group date} $release {
      set name $library_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib
      if {[file exists $name.gz]} {
        set name $name.gz
      }
      read_liberty [need $name]
    }
  }
  foreach library $::env(MACRO_LIBS) {
    read_liberty [need $library]
  }
  if {$model eq "abstract"} {
    read_liberty [need $::env(LANE_LIB)]
  }

  # NETLISTS AND PARASITICS
  read_verilog [need $::env(TOP_NETLIST)]
  if {$model eq "flat"} {
    read_verilog [need $::env(LANE_NETLIST)]
  }
  link_design dru_top

  set lanes {}
  foreach lane [get_cells -filter "ref_name == dru_lane" *] {
    if {![regexp {g_row\[(\d+)\]\.g_lane\[(\d+)\]} [get_full_name $lane] -> row position]} {
      error "lane [get_full_name $lane] has no row and position in its name"
    }
    dict set lanes $row $position $lane
  }
  set lane_count [llength [get_cells -filter "ref_name == dru_lane" *]]
  figure lanes $lane_count
  if {$lane_count != $::env(LANES)} {
    error "found $lane_count lanes, not $::env(LANES)"
  }

  # A net that shares its name with an instance has its SPEF nodes read as
  # pins of that instance, one warning a node. The warnings are held back and
  # the drivers they leave without parasitics are counted below instead.
  suppress_msg 1652
  read_parasitics $::env(TOP_SPEF)
  if {$model eq "flat"} {
    foreach lane [get_cells -filter "ref_name == dru_lane" *] {
      read_parasitics $::env(LANE_SPEF) -path [get_full_name $lane]
    }
  }

  # CONSTRAINTS
  # The SDC measures the mean clock arrival for its port budgets once the
  # tree is marked as built, which also propagates every clock. Sign-off takes
  # that mean over the top's own registers and leaves the macros out, so the
  # clock is held off the lanes' and SRAMs' clock pins, and off every register
  # inside a flat lane, while the SDC is read. Without this the flat run's
  # mean moved by 25 ps at SS.
  set macros {}
  foreach macro [concat [get_cells -filter "ref_name == dru_lane" *] [get_cells -quiet -filter "ref_name =~ fakeram*" *]] {
    dict set macros [get_full_name $macro] 1
  }
  set held {}
  foreach pin [all_registers -clock_pins] {
    if {![dict exists $macros [lindex [split [get_full_name $pin] /] 0]]} {
      continue
    }
    foreach vertex [$pin vertices] {
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        lappend held [$edges next]
      }
      $edges finish
    }
  }
  if {![llength $held]} {
    error "no macro clock pin found to leave out of the port budgets' mean"
  }
  foreach edge $held {
    sta::disable_edge $edge
  }
  set ::clock_tree_built 1
  read_sdc [need $::env(SDC)]
  figure port_reference_mean_ps [ps [mean_clock_arrival core_clk]]
  foreach edge $held {
    sta::unset_disable_edge $edge
  }
  set_propagated_clock [all_clocks]

  # WHOLE DESIGN
  figure setup_wns_ps [ps [sta::worst_slack -max]]
  figure setup_tns_ps [ps [sta::total_negative_slack -max]]
  figure hold_wns_ps [ps [sta::worst_slack -min]]
  figure hold_tns_ps [ps [sta::total_negative_slack -min]]
  report_checks -path_delay max -group_path_count 10 -digits 1 > $stem.setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $stem.hold.rpt

  # PARASITIC ANNOTATION
  # The report escapes the brackets of instance names. Names are matched
  # against the list in plain form and looked up in the escaped one.
  report_parasitic_annotation -report_unannotated > $stem.annotation.rpt
  set file [open $stem.annotation.rpt]
  set annotation [split [string trim [read $file]] \n]
  close $file
  set drivers {}
  set partial {}
  set section ""
  foreach line $annotation {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated_count]} {
      set section drivers
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial_count]} {
      set section partial
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      lappend $section $name
    } else {
      error "unparsed line in $stem.annotation.rpt: $line"
    }
  }
  if {![info exists unannotated_count] || ![info exists partial_count]
      || [llength $drivers] != $unannotated_count || [llength $partial] != $partial_count} {
    error "annotation counts in $stem.annotation.rpt disagree with the names listed"
  }
  figure unannotated_drivers $unannotated_count
  figure partially_annotated_drivers $partial_count
  foreach name $partial {
    fail "driver $name is partially annotated"
  }

  set plain_names {}
  foreach name $drivers {
    set plain [string map {\\\[ \[ \\\] \]} $name]
    dict set plain_names $plain $name
  }
  foreach plain [check_expected driver [dict keys $plain_names]] {
    set loads [load_count [dict get $plain_names $plain]]
    if {$loads} {
      fail "listed driver $plain drives a load but has no parasitics"
    }
  }
  if {$model eq "flat"} {
    if {[sta::worst_slack -max] < 0} {
      fail "flat setup WNS [ps [sta::worst_slack -max]] ps"
    }
    if {[sta::worst_slack -min] < 0} {
      fail "flat hold WNS [ps [sta::worst_slack -min]] ps"
    }
  }

  # CHAIN HOPS
  # A hop is timed at the pins that load its net on the receiving side, so
  # that flat and abstract runs look at the same paths. Inside a lane these
  # are the cells behind its input port, and at the top the cells behind the
  # return chain of position 0. Rows are A (row 0) and B (row 1).
  # Reconvergence pessimism removal is switched off here in both runs. With it
  # a pin's slack takes the credit of its endpoint's worst path, which inside
  # a flat lane is usually a lane-internal path with a longer common clock
  # than the hop's, and one hop read 78 ps above its own path's slack. Hop
  # slacks are therefore short by the credit of the top's common clock path,
  # alike in both runs.
  set ::sta_crpr_enabled 0
  proc sink_pins {hop_pin sink_lane} {
    global model
    if {$model eq "abstract" && $sink_lane ne ""} {
      return [list $hop_pin]
    }
    set net [get_nets -quiet -of_objects $hop_pin]
    if {$net eq ""} {
      return {}
    }
    set found {}
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {![$pin is_leaf] || [get_property $pin direction] ne "input"} {
        continue
      }
      set name [get_full_name $pin]
      if {$sink_lane eq ""} {
        if {[llength [split $name /]] == 2} {
          lappend found $pin
        }
      } elseif {[string first "[get_full_name $sink_lane]/" $name] == 0} {
        lappend found $pin
      }
    }
    $connected finish
    return $found
  }

  set hops {}
  dict for {row positions} $lanes {
    set letter [string index AB $row]
    set last [expr {[dict size $positions] - 1}]
    for {set position 0} {$position <= $last} {incr position} {
      set lane [dict get $positions $position]
      set source [expr {$position == 0 ? "top" : "$letter[expr {$position - 1}]"}]
      foreach pin [get_pins -of_objects $lane -filter "direction == input"] {
        set port [get_property $pin name]
        if {[string match feed_in_* $port]} {
          lappend hops [list "$source>$letter$position" $port [sink_pins $pin $lane]]
        } elseif {[string match ret_in_* $port] && $position < $last} {
          lappend hops [list "$letter[expr {$position + 1}]>$letter$position" $port [sink_pins $pin $lane]]
        }
      }
      if {$position == 0} {
        foreach pin [get_pins -of_objects $lane -filter "direction == output"] {
          set port [get_property $pin name]
          if {[string match ret_out_* $port]} {
            lappend hops [list "${letter}0>top" $port [sink_pins $pin ""]]
          }
        }
      }
    }
  }

  set table [open $stem.hops.tsv w]
  set measured [dict create]
  set untimed {}
  set worst_setup ""
  set worst_hold ""
  foreach hop $hops {
    lassign $hop label port pins
    set setup [pin_slack $pins max]
    set hold [pin_slack $pins min]
    dict set measured "$label $port" [list $setup $hold]
    puts $table [join [list $label $port $setup $hold] \t]
    if {$setup eq "" && $hold eq ""} {
      lappend untimed $label:$port
      continue
    }
    if {$setup ne "" && ($worst_setup eq "" || $setup < [lindex $worst_setup 0])} {
      set worst_setup [list $setup "$label $port"]
    }
    if {$hold ne "" && ($worst_hold eq "" || $hold < [lindex $worst_hold 0])} {
      set worst_hold [list $hold "$label $port"]
    }
  }
  close $table
  figure hop_bits [llength $hops]
  figure hop_bits_untimed [llength $untimed]
  check_expected hop $untimed
  if {[llength $hops] == 0 || $worst_setup eq "" || $worst_hold eq ""} {
    error "no timed chain hop found"
  }
  set ::sta_crpr_enabled 1
  figure hop_setup_worst_ps "[ps [lindex $worst_setup 0]] ([lindex $worst_setup 1])"
  figure hop_hold_worst_ps "[ps [lindex $worst_hold 0]] ([lindex $worst_hold 1])"

  # FLAT AGAINST ABSTRACT
  # Every hop bit must have the same slack in both runs within the tolerance,
  # and a bit that one run times and the other does not is a mismatch.
  if {$model eq "flat"} {
    set abstract [dict create]
    set file [open [need $::env(ABSTRACT_HOPS)]]
    foreach line [split [string trim [read $file]] \n] {
      lassign [split $line \t] label port setup hold
      dict set abstract "$label $port" [list $setup $hold]
    }
    close $file
    if {[dict size $abstract] != [llength $hops]} {
      fail "abstract run has [dict size $abstract] hop bits, flat run [llength $hops]"
    }

    set tolerance $::env(HOP_TOLERANCE)
    set largest {0.0 "none"}
    set mismatches 0
    dict for {key slacks} $measured {
      if {![dict exists $abstract $key]} {
        fail "hop bit $key is missing from the abstract run"
        continue
      }
      foreach check {setup hold} flat $slacks other [dict get $abstract $key] {
        if {$flat eq "" && $other eq ""} {
          continue
        }
        if {$flat eq "" || $other eq ""} {
          incr mismatches
          fail "hop bit $key $check is timed in one run only (flat '$flat', abstract '$other')"
          continue
        }
        set difference [expr {$flat - $other}]
        if {abs($difference) > abs([lindex $largest 0])} {
          set largest [list $difference "$key $check, flat [ps $flat] abstract [ps $other]"]
        }
        if {abs($difference) > $tolerance} {
          incr mismatches
        }
      }
    }
    figure hop_difference_max_ps "[ps [lindex $largest 0]] ([lindex $largest 1])"
    figure hop_checks_over_tolerance $mismatches
    if {abs([lindex $largest 0]) > $tolerance} {
      fail "flat and abstract hop slack differ by up to [ps [lindex $largest 0]] ps, more than $tolerance ps"
    }
  }

  # CLOCK INSERTION AND SKEW
  # Sinks are every flop and SRAM clock pin of core_clk, the lanes' own flops
  # included. Both figures use the late arrival of the rising edge, so one
  # corner's OCV derate is in the insertion but not in the skew.
  if {$model eq "flat"} {
    set sinks [all_registers -clock core_clk -edge_triggered -clock_pins]
    set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
    if {[llength $srams]} {
      set sinks [concat $sinks [get_pins -of_objects $srams -filter "name == clk"]]
    }
    set latest {-1e9 none}
    set earliest {1e9 none}
    set unclocked 0
    foreach pin $sinks {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr unclocked
        continue
      }
      if {$arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
      }
      if {$arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
      }
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    figure clock_sinks [llength $sinks]
    figure clock_sinks_without_arrival $unclocked
    if {$unclocked} {
      fail "$unclocked clock sinks of core_clk have no clock arrival"
    }
    figure clock_insertion_max_ps "[ps [lindex $latest 0]] ([lindex $latest 1])"
    figure clock_insertion_min_ps "[ps [lindex $earliest 0]] ([lindex $earliest 1])"
    figure clock_skew_ps [ps $skew]
    if {$::env(JUDGE_CLOCK)} {
      if {[lindex $latest 0] > $::env(INSERTION_MAX)} {
        fail "clock insertion [ps [lindex $latest 0]] ps is above $::env(INSERTION_MAX) ps"
      }
      if {$skew > $::env(SKEW_MAX)} {
        fail "clock skew [ps $skew] ps is above $::env(SKEW_MAX) ps"
      }
    }
  }
} message]} {
  fail $message
}

# VERDICT
verdict
