source flow/kit.tcl
source flow/procs.tcl

read_db $::env(INPUT_DB)
read_constraints $::env(SDC)
source $platform/setRC.tcl

# SETTINGS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* TIE* *_SL}
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# PORT BUFFERS
# Ports whose nets are still open or tied (scan_in, scan_out) or held by case
# analysis (scan_en) are skipped here, and the stitch buffers the scan ports.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# TIE CELLS
# Synthesis leaves one tie cell for every constant, and a single TIELO drove
# 189 pins across the lane with a 1.8 ns slew. Each load gets its own.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H

# The resizer puts a tie cell right beside its load. Beside a lane that is
# inside the lane, or in a channel between lanes, which has no rows. Such a
# tie moves along x or y to the nearest row segment of at least 10 um, which
# for the last lanes' return inputs is the tie strip east of them.
set rows [dict create]
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]

proc on_rows {x y width} {
  global rows row_height
  set row_y [expr {$y - $y % $row_height}]
  if {![dict exists $rows $row_y]} {
    return 0
  }
  foreach span [dict get $rows $row_y] {
    lassign $span low high
    if {$x >= $low && $x + $width <= $high && $high - $low >= 10000} {
      return 1
    }
  }
  return 0
}

set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  if {[on_rows $x $y $width]} {
    continue
  }
  set found 0
  for {set gap 1500} {$gap <= 160000} {incr gap 540} {
    foreach point [list [list [expr {$x - $gap}] $y] [list [expr {$x + $gap}] $y] \
      [list $x [expr {$y - $gap}]] [list $x [expr {$y + $gap}]]] {
      if {[on_rows {*}$point $width]} {
        $inst setLocation {*}$point
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {!$found} {
    error "no placement row within 160 um of tie cell [$inst getName]"
  }
  incr moved
}
puts "$moved tie cells moved onto rows"

# SCAN STITCH
source flow/scan_stitch.tcl

global_connect
estimate_parasitics -placement
report_stage $::env(STAGE_DIR)
write_db $::env(STAGE_DIR)/$::env(LEVEL).odb
