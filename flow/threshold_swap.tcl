# One round of the threshold swap. Cells on the given setup paths move one
# step from RVT to LVT or from LVT to SLVT; a cell and its faster flavour
# share footprint and pins. Returns the names of the instances moved.
#
# A path meets each cell at its input and its output pin, and paths share
# cells, so each instance is looked at once a round: it moves at most one
# step before timing is read again, and the count counts cells. The first
# pin at which a round meets a cell decides for the cell.
proc threshold_swap_round {paths hold_guard} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  # The paths' pins are read before any swap or slack query, since either
  # updates the timing and leaves the path objects dangling.
  set pins {}
  foreach path $paths {
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
  }
  set seen [dict create]
  set moved {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name] || [string match ICG* $name] || [string match TAP* $name]} {
      continue
    }
    # A cell whose hold slack is short stays as it is: at the top the
    # read-return capture paths miss setup through their hold buffers, and
    # faster buffers there would break hold (run P9).
    if {[get_property $pin slack_min] < $hold_guard} {
      continue
    }
    foreach {from to} {_R _L _L _SL} {
      if {[string match *$from $name]} {
        set master [$db findMaster [string range $name 0 end-[string length $from]]$to]
        if {$master ne "NULL"} {
          $inst swapMaster $master
          lappend moved [$inst getName]
        }
        break
      }
    }
  }
  return $moved
}
