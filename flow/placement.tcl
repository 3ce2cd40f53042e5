# optimize_mirroring visits nets in the order of a hash on their addresses.
# Once a multi-threaded session has created and removed cells, those addresses
# differ from run to run, and the tree stage mirrored 26,413 cells in one build
# and 26,411 in another from the same database. The step therefore runs in a
# fresh single-threaded session with address randomization off, whose
# orientations are applied here.
proc mirror_cells {} {
  set input $::env(STAGE_DIR)/mirror_input.odb
  set output $::env(STAGE_DIR)/mirror_orient.txt
  file delete $output
  write_db $input
  set log [exec env MIRROR_INPUT=$input MIRROR_OUTPUT=$output \
    setarch [exec uname -m] -R openroad -no_splash -exit -threads 1 flow/mirror_session.tcl 2>@1]
  puts $log

  set block [ord::get_db_block]
  set count 0
  set file [open $output]
  foreach line [split [read $file] \n] {
    if {$line eq ""} {
      continue
    }
    set space [string last " " $line]
    set name [string range $line 0 [expr {$space - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "mirroring names an unknown instance $name"
    }
    $inst setLocationOrient [string range $line [expr {$space + 1}] end]
    incr count
  }
  close $file
  file delete $input

  set mirrored 0
  regexp {DPL-0020\] Mirrored (\d+) instances} $log -> mirrored
  if {$count != $mirrored} {
    error "mirroring changed $count orientations, the session reported $mirrored"
  }
}

# A long-wire buffer from electrical repair can land deep inside a lane, out
# of the legalizer's default reach of 27 um from any free site (run P14), so
# a failed legalization is repeated with a reach of over half a lane.
proc legalize {} {
  if {[catch detailed_placement message]} {
    puts "legalization failed ($message), repeated with a reach of 60 um"
    detailed_placement -max_displacement {60 60}
  }
}
