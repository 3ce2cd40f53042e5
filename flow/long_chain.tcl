read_db $::env(INPUT_DB)

# Flops of a chain in shift order from its scan_in port, seen through buffers.
proc chain_flops {block chain} {
  set flops {}
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  while {[llength $flops] < 100000} {
    set next ""
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
        }
      }
    }
    if {$next eq ""} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# LONGEST LANE CHAIN
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(LANE_DB)
set lane_block [[$lane_db getChip] getBlock]
set longest 0
for {set chain 0} {$chain < 4} {incr chain} {
  set longest [expr {max($longest, [llength [chain_flops $lane_block $chain]])}]
}

# SPLICE
# The first flops of the second core chain of the top's own move in behind the
# first flop of the first, until the first is one flop longer than the longest
# lane chain. Both chains keep their ports and no net is left open.
set block [ord::get_db_block]
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dru_lane"} {
    incr lanes
  }
}
set long [expr {4 * $lanes}]
set short [expr {$long + 1}]
set long_flops [chain_flops $block $long]
set short_flops [chain_flops $block $short]
set moved [expr {max(1, $longest + 1 - [llength $long_flops])}]
if {$moved >= [llength $short_flops]} {
  error "chain $short has too few flops to lengthen chain $long past $longest"
}

set after_first [[lindex $long_flops 1] findITerm SI]
set first_moved [[lindex $short_flops 0] findITerm SI]
set first_kept [[lindex $short_flops $moved] findITerm SI]
set into_moved [$after_first getNet]
set into_short [$first_moved getNet]
set out_of_moved [$first_kept getNet]
foreach {iterm net} [list $first_moved $into_moved $after_first $out_of_moved $first_kept $into_short] {
  $iterm disconnect
  $iterm connect $net
}
puts "chain $long takes $moved flops of chain $short, [expr {[llength $long_flops] + $moved}] flops\
  against the longest lane chain of $longest"

write_db $::env(FAULTY_DB)
