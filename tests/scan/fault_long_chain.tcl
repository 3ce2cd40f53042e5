read_db $::env(INPUT_DB)

# CHAINS FROM THE DESCRIPTION
set longest 0
set handle [open $::env(DESCRIPTION)]
while {[gets $handle line] >= 0} {
  set fields [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  switch -- [lindex $fields 0] {
    chain {
      set chain [lindex $fields 1]
      set clock($chain) [lindex $fields 4]
      set flops($chain) {}
    }
    flop {
      lappend flops($chain) [lindex $fields 3]
    }
    block {
      set through($chain) 1
      set longest [expr {max($longest, [lindex $fields 6])}]
    }
  }
}
close $handle

set own {}
foreach chain [lsort -integer [array names flops]] {
  if {![info exists through($chain)] && $clock($chain) eq "core_clk"} {
    lappend own $chain
  }
}
if {[llength $own] < 2 || $longest == 0} {
  error "the description has no two core chains of the top's own beside a block chain"
}
lassign $own long short

# SPLICE
# Move the first flops of the second core chain of the top's own in behind
# the first flop of the first, so that the first grows one flop past the
# longest block chain. Both chains keep their ports and no net is left open.
set moved [expr {max(1, $longest + 1 - [llength $flops($long)])}]
if {$moved >= [llength $flops($short)]} {
  error "chain $short has too few flops to lengthen chain $long past $longest"
}
set block [ord::get_db_block]
proc scan_input {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no flop $name in the database"
  }
  return [$inst findITerm SI]
}
set after_first [scan_input [lindex $flops($long) 1]]
set first_moved [scan_input [lindex $flops($short) 0]]
set first_kept [scan_input [lindex $flops($short) $moved]]
set into_moved [$after_first getNet]
set into_short [$first_moved getNet]
set out_of_moved [$first_kept getNet]
foreach {iterm net} [list $first_moved $into_moved $after_first $out_of_moved $first_kept $into_short] {
  $iterm disconnect
  $iterm connect $net
}
puts "chain $long takes $moved flops of chain $short, [expr {[llength $flops($long)] + $moved}] flops\
  against the longest block chain of $longest"

write_verilog $::env(NETLIST)
