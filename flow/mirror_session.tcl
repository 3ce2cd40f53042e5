read_db $::env(MIRROR_INPUT)
set block [ord::get_db_block]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getOrient]
}

optimize_mirroring

set changed {}
foreach inst [$block getInsts] {
  set orient [$inst getOrient]
  if {$orient ne [dict get $before [$inst getName]]} {
    lappend changed "[$inst getName] $orient"
  }
}
set file [open $::env(MIRROR_OUTPUT) w]
puts $file [join [lsort $changed] \n]
close $file
