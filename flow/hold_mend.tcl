# Hold mending after the resizer's hold repair.
#
# repair_timing -hold can stop with endpoints still short (RSZ-0064). At the
# top these are the read-return capture flops: their input delay counts from
# the mean clock arrival, and 5% OCV on about 370 ps of fast-corner latency
# takes some 37 ps of their hold. Each endpoint still below the margin gets a
# chain of delay buffers right in front of its pin, as many as its hold
# shortfall asks for at the fast corner and its setup slack allows at the slow
# one, up to a given number.

proc hold_endpoints {margin} {
  utl::teeStringBegin
  report_checks -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 -format end
  set text [utl::teeStringEnd]
  set endpoints {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\([^)]*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> name required actual slack]} {
      lappend endpoints [list $name $slack]
    }
  }
  return $endpoints
}

proc mend_hold {margin master fast_delay slow_delay setup_margin most} {
  set added 0
  set short 0
  foreach endpoint [hold_endpoints $margin] {
    lassign $endpoint name slack
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "hold mending: $name is no pin, left as it is"
      incr short
      continue
    }
    set setup [get_property $pin slack_max]
    set wanted [expr {int(ceil(($margin - $slack) / $fast_delay))}]
    if {[string is double -strict $setup] && abs($setup) < 1e6} {
      set allowed [expr {max(0, int(floor(($setup - $setup_margin) / $slow_delay)))}]
    } else {
      set allowed $wanted
    }
    set count [expr {min($wanted, $allowed, $most)}]
    if {$count < $wanted} {
      incr short
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $master -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name hold_mend_buffer -net_name hold_mend
      incr added
    }
  }
  puts "hold mending: $added delay buffers, $short endpoints limited by setup"
  return $added
}
