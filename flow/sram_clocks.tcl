source flow/kit.tcl
source flow/procs.tcl
source flow/clock_spine.tcl

set corner $::env(CORNER)
set stem $::env(OUT_DIR)/sram_clocks.[string tolower $corner]
file mkdir $::env(OUT_DIR)
set summary [open $stem.txt w]
set failures {}

proc say {line} {
  puts $line
  puts $::summary $line
}

proc verdict {} {
  foreach failure $::failures {
    say "FAIL $failure"
  }
  set result [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  say "SRAM clocks at $::corner: $result"
  close $::summary
  exit [expr {$result eq "FAIL"}]
}

proc ps {value} {
  return [format %.1f $value]
}

# A figure that the timer leaves empty or at its infinity is no measurement.
proc measured {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc worst_pin {pins side} {
  set worst ""
  set worst_pin ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {[measured $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set worst_pin [get_property $pin lib_pin_name]
    }
  }
  return [list $worst $worst_pin]
}

# The clock path of a clock pin up to the port, as {instance arrival} from
# the pin's own driver upwards.
proc clock_path {iterm} {
  set path {}
  for {set driver [tree_driver $iterm]} {$driver ne "NULL"} {set driver [tree_driver [tree_input $driver]]} {
    set output [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
    lappend path [list [$driver getName] [sink_arrival [$driver findITerm $output]]]
  }
  return $path
}

if {[catch {
  # DATABASE AND PARASITICS
  if {![file readable $::env(INPUT_DB)]} {
    lappend failures "missing database $::env(INPUT_DB)"
    verdict
  }
  if {$::env(PARASITICS) eq "extracted" && ![file readable $::env(SPEF)]} {
    lappend failures "missing parasitics $::env(SPEF)"
    verdict
  }
  read_db $::env(INPUT_DB)
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne "dru_top"} {
    lappend failures "$::env(INPUT_DB) holds no block dru_top"
    verdict
  }
  if {$::env(PARASITICS) eq "extracted"} {
    read_spef $::env(SPEF)
  } elseif {$::env(PARASITICS) in {placement global_routing}} {
    # The estimate from global routes reads the guides kept in the database
    # and gives no warning when there are none.
    set guided 0
    foreach net [$block getNets] {
      if {[llength [$net getGuides]]} {
        set guided 1
        break
      }
    }
    if {$::env(PARASITICS) eq "global_routing" && !$guided} {
      lappend failures "no global routes in $::env(INPUT_DB)"
      verdict
    }
    source $platform/setRC.tcl
    estimate_parasitics -$::env(PARASITICS)
  } else {
    error "PARASITICS is $::env(PARASITICS), not extracted, placement or global_routing"
  }
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  say "database $::env(INPUT_DB)"
  say "parasitics [expr {$::env(PARASITICS) eq "extracted" ? "extracted, $::env(SPEF)" : "estimated from $::env(PARASITICS)"}]"
  say "arrival measure: latest rising clock arrival at the clock pin (arrival_max_rise, derated), propagated clocks"

  # SRAMS
  set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
  say "srams [llength $srams]"
  if {[llength $srams] != $::env(SRAM_COUNT)} {
    lappend failures "found [llength $srams] SRAMs, not $::env(SRAM_COUNT)"
  }

  set table [open $stem.tsv w]
  puts $table [join {sram corner master clock_ps source_flops earliest_ps latest_ps late_by_ps hold_ps hold_pin
    setup_ps setup_pin read_hold_ps read_setup_ps hold_buffers setup_buffers electrical_buffers other_startpoints
    earliest_sources} \t]
  foreach sram $srams {
    set name [get_full_name $sram]
    set inst [sta::sta_to_db_inst $sram]
    set clock_pin [get_pins $name/clk]
    set inputs [get_pins -of_objects $sram -filter "direction == input && name != clk"]
    set outputs [get_pins -of_objects $sram -filter "direction == output"]
    set clock [get_property $clock_pin arrival_max_rise]
    if {![measured $clock]} {
      lappend failures "$name has no clock arrival at its clock pin"
      continue
    }

    # Sources
    # Startpoints of the input cone are the clock pins of the flops that
    # launch into it. Tie cells have no fan-in and end up there as well.
    set sources {}
    set others {}
    foreach pin [get_fanin -flat -startpoints_only -to $inputs] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [get_property $cell is_macro]} {
        lappend others [get_full_name $pin]
      } elseif {$cell ne "" && [get_property $pin is_register_clock]} {
        lappend sources [list [get_full_name $cell] [get_property $pin arrival_max_rise] $cell]
      } elseif {$cell ne "" && [string match TIE* [get_property $cell ref_name]]} {
        continue
      } else {
        lappend others [get_full_name $pin]
      }
    }
    if {![llength $sources]} {
      lappend failures "$name at $corner: no source flop found in the cone of its [llength $inputs] inputs"
      continue
    }
    set unmeasured [lmap source $sources {expr {[measured [lindex $source 1]] ? [continue] : $source}}]
    if {[llength $unmeasured]} {
      lappend failures "$name at $corner: [llength $unmeasured] source flops without a clock arrival, first [lindex $unmeasured 0 0]"
      continue
    }
    if {[llength $others]} {
      lappend failures "$name at $corner: [llength $others] startpoints that are no flop, first [lindex $others 0]"
    }
    set sources [lsort -real -index 1 $sources]
    set earliest [lindex $sources 0 1]
    set latest [lindex $sources end 1]
    # Flops within 0.5 ps of the earliest are named with it.
    set first {}
    foreach source $sources {
      if {[lindex $source 1] > $earliest + 0.5} {
        break
      }
      lappend first [lindex $source 0]
      if {[llength $first] == 1} {
        set first_cell [lindex $source 2]
      }
    }
    set named [join [lrange $first 0 2] ,][expr {[llength $first] > 3 ? ",+[expr {[llength $first] - 3}]" : ""}]
    if {$clock > $earliest} {
      lappend failures [format "%s at %s: clock at %.1f ps, %.1f ps after its earliest source %s (%.1f ps)" \
        $name $corner $clock [expr {$clock - $earliest}] [lindex $first 0] $earliest]
    }

    # Slacks
    lassign [worst_pin $inputs min] hold hold_pin
    lassign [worst_pin $inputs max] setup setup_pin
    lassign [worst_pin $outputs min] read_hold
    lassign [worst_pin $outputs max] read_setup
    foreach {figure value} [list "input hold" $hold "input setup" $setup] {
      if {$value eq ""} {
        lappend failures "$name at $corner: no $figure slack at any input pin"
      }
    }

    # Repair buffers
    # Buffers are counted in the cone between the source flops and the SRAM
    # pins by the name that repair gives them. Timing-driven global placement
    # keeps its electrical repair buffers as place*, and hold mending adds
    # hold_mend_buffer*. Port buffers (input*, output*), synthesis buffers and
    # clock tree cells are not counted.
    set repair [dict create hold {} setup {} electrical {}]
    foreach cell [get_cells -quiet -of_objects [get_fanin -flat -to $inputs]] {
      set cell_name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[string match HB* $master] || ([string match BUF* $master] && [regexp {^hold} $cell_name])} {
        dict set repair hold $cell_name 1
      } elseif {[string match BUF* $master] && [regexp {^(rebuffer|split)[0-9]} $cell_name]} {
        dict set repair setup $cell_name 1
      } elseif {[string match BUF* $master] && [regexp {^(place|wire|max_length|load_slew|max_cap|fanout)[0-9]} $cell_name]} {
        dict set repair electrical $cell_name 1
      }
    }

    set row [list $name $corner [get_property $sram ref_name] [ps $clock] [llength $sources] \
      [ps $earliest] [ps $latest] [ps [expr {$clock - $earliest}]]]
    foreach value [list $hold $hold_pin $setup $setup_pin $read_hold $read_setup] {
      lappend row [expr {[measured $value] ? [ps $value] : $value}]
    }
    foreach kind {hold setup electrical} {
      lappend row [dict size [dict get $repair $kind]]
    }
    lappend row [llength $others] $named
    puts $table [join $row \t]
    say "row [join $row { }]"

    # Clock paths
    # The SRAM's clock path and that of its earliest source, each up to the
    # net where they meet, with the arrival at each driver's output.
    set sram_path [clock_path [$inst findITerm clk]]
    set source_path [clock_path [[sta::sta_to_db_inst $first_cell] findITerm CLK]]
    set shared [lmap step $sram_path {lindex $step 0}]
    set source_branch {}
    foreach step $source_path {
      lappend source_branch $step
      if {[lindex $step 0] in $shared} {
        break
      }
    }
    set meet [lindex $source_branch end 0]
    set sram_branch {}
    foreach step $sram_path {
      lappend sram_branch $step
      if {[lindex $step 0] eq $meet} {
        break
      }
    }
    foreach {label branch} [list sram $sram_branch source $source_branch] {
      set steps [lmap step [lreverse $branch] {format "%s@%.1f" [lindex $step 0] [lindex $step 1]}]
      say "path $name $label [join $steps { > }]"
    }
  }
  close $table
} message]} {
  lappend failures "the check stopped: [lindex [split $message \n] 0]"
}
verdict
