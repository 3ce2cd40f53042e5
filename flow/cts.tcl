source flow/kit.tcl
source flow/procs.tcl
source flow/clock_gates.tcl
source flow/clock_spine.tcl
source flow/placement.tcl

read_db $::env(INPUT_DB)
read_constraints $::env(SDC)
source $platform/setRC.tcl

# SETTINGS
# The kit estimates clock wires at the M2 average, while the tree is routed
# on M4 and above.
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* TIE*}
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# SRAM AND LANE CLOCKS
# The tree builder would put the SRAMs on the macro tree with the lanes and
# clock them well before their flops. They are taken off the clock net here
# and hung on the nearest register leaf once the tree stands. At the top, the
# lane clock pins are taken off too and get the spine of clock_spine.tcl.
set block [ord::get_db_block]
set sram_clocks {}
set lane_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  } elseif {$master eq "dru_lane"} {
    set iterm [$inst findITerm core_clk]
    lappend lane_clocks $iterm
    $iterm disconnect
  }
}

# READ-RETURN CAPTURE
# At the top, the capture flops of the read return are taken off the tree
# builder too and get a comb of their own (build_capture_comb).
set capture_clocks {}
if {[info exists ::env(CAPTURE_COMB)]} {
  foreach entry [read_return_cells] {
    foreach inst [lindex $entry 1] {
      if {$inst eq "NULL" || ![is_flop $inst]} {
        continue
      }
      set iterm [$inst findITerm CLK]
      if {[[$iterm getNet] getName] ne "core_clk"} {
        error "capture flop [$inst getName] is clocked by [[$iterm getNet] getName], not core_clk"
      }
      lappend capture_clocks $iterm
    }
  }
  # Handles sort by address, which differs between runs, so the pins are
  # ordered by flop name.
  set unique [dict create]
  foreach iterm $capture_clocks {
    dict set unique [[$iterm getInst] getName] $iterm
  }
  set capture_clocks [lmap name [lsort [dict keys $unique]] {dict get $unique $name}]
  foreach iterm $capture_clocks {
    $iterm disconnect
  }
}

# CLOCK GATES
# With CLOCK_GATE_SINKS set, each clock gate is cloned per cluster of sinks
# (clock_gates.tcl), and the tree builder builds the trees of the clock ports'
# nets alone, so that each clone drives its cluster straight.
set tree_nets {}
if {$::env(CLOCK_GATE_SINKS) > 0} {
  set gate_sizes [expr {[info exists ::env(CLOCK_GATE_SIZES)] ? $::env(CLOCK_GATE_SIZES) : {}}]
  set gate_spread [expr {[info exists ::env(CLOCK_GATE_SPREAD)] ? $::env(CLOCK_GATE_SPREAD) : 1.0}]
  clone_clock_gates $::env(CLOCK_GATE_SINKS) $::env(CLOCK_GATE_EXTENT) $::env(CLOCK_GATE_MASTER) $gate_sizes $gate_spread
  legalize
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] eq "CLK"} {
          lappend tree_nets [$net getName]
          break
        }
      }
    }
  }
  puts "tree builder nets: $tree_nets"
}

# CLOCK TREE
set buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set tree_args {}
if {[llength $tree_nets]} {
  set tree_args [list -clk_nets $tree_nets]
}
if {[info exists ::env(CTS_LEAF_BUFFER)]} {
  lappend tree_args -sink_clustering_buffer $::env(CTS_LEAF_BUFFER)
}
if {[info exists ::env(CTS_GATE_CLUSTER_SIZE)]} {
  lappend tree_args -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER)
}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx24_ASAP7_75t_SL {*}$tree_args \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets
if {[info exists ::env(SPLIT_FAR_LEAVES)]} {
  split_far_leaves $::env(CTS_CLUSTER_DIAMETER) {*}$::env(SPLIT_FAR_LEAVES)
  legalize
}

set port_net [[$block findBTerm core_clk] getNet]
if {[llength $capture_clocks]} {
  lassign $::env(CAPTURE_COMB) group branch_size
  build_capture_comb $port_net $capture_clocks $group $branch_size
}
if {[llength $lane_clocks]} {
  set root_net [buffer_clock_port $port_net BUFx24_ASAP7_75t_SL]
  build_lane_spine $root_net $lane_clocks [expr {int($::env(SPINE_STEP) * 1000)}] [expr {int($::env(SPINE_OFFSET) * 1000)}]
}

# Each SRAM joins the tree net that clocks the flops feeding its inputs, seen
# back through single-input cells such as hold buffers, or the net that
# clocks their clock gate, so that it is never clocked after them (hold at its
# write data missed by 13 ps at FF when the SRAMs hung on the nearest leaf,
# run P10). An SRAM whose inputs come from no flop takes the closest leaf
# buffer that clocks flops straight from the root.
proc tree_root {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_buffer [[$inst getMaster] getName]]} {
        return [tree_root [[$inst findITerm A] getNet]]
      }
      return $net
    }
  }
  return $net
}

proc leaf_nets {root} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getName] eq $root} {
      continue
    }
    set flops 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops && $driver ne "NULL" && [is_buffer [[$driver getMaster] getName]]
        && [[tree_root $net] getName] eq $root} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

# A flop's vote goes to the tree net above its clock pin, or above its clock
# gate.
proc vote_flop {votes_name flop root} {
  upvar $votes_name votes
  set clock [[$flop findITerm CLK] getNet]
  set gate [net_driver $clock]
  if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]} {
    set clock [[$gate findITerm CLK] getNet]
    set gate [net_driver $clock]
  }
  if {$gate ne "NULL" && [is_buffer [[$gate getMaster] getName]] && [[tree_root $clock] getName] eq $root} {
    dict incr votes [$clock getName]
  }
}

proc signal_inputs {inst} {
  set inputs {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend inputs $input
    }
  }
  return $inputs
}

proc best_vote {votes} {
  set best NULL
  set best_votes 0
  dict for {name count} $votes {
    if {$count > $best_votes} {
      set best [[ord::get_db_block] findNet $name]
      set best_votes $count
    }
  }
  return [list $best $best_votes]
}

proc source_leaf {sram root} {
  set votes [dict create]
  set starts {}
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend starts [$iterm getNet]
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
        break
      }
      if {[is_flop $driver]} {
        vote_flop votes $driver $root
        break
      }
      set inputs [signal_inputs $driver]
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  if {[dict size $votes]} {
    return [best_vote $votes]
  }

  # Inputs behind multiplexers, such as the staging write data chosen between
  # the held line and the capture flops, reach no flop through single-input
  # cells. Their whole fan-in cone then votes, up to 16 cells deep.
  set seen [dict create]
  set queue [lmap net $starts {list $net 0}]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net depth
    if {[dict exists $seen [$net getName]] || $depth >= 16} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
      continue
    }
    if {[is_flop $driver]} {
      vote_flop votes $driver $root
      continue
    }
    foreach input [signal_inputs $driver] {
      lappend queue [list [$input getNet] [expr {$depth + 1}]]
    }
  }
  return [best_vote $votes]
}

if {[llength $sram_clocks]} {
  set leaves [leaf_nets core_clk]
  set sram_count 0
  foreach entry $sram_clocks {
    lassign $entry iterm root
    if {[$root getName] ne "core_clk"} {
      error "[[$iterm getInst] getName] is clocked by [$root getName], not core_clk"
    }
    lassign [source_leaf [$iterm getInst] core_clk] best votes
    if {$best ne "NULL"} {
      # The SRAM gets a buffer of the leaf's own kind beside its pin, fed from
      # the leaf's parent net, so that it arrives with the leaf's flops and
      # not a long wire later (24.7 ps at SS on the nearest leaf, run P10).
      set leaf_driver [net_driver $best]
      set parent [[$leaf_driver findITerm A] getNet]
      set pin_box [$iterm getBBox]
      set net [odb::dbNet_create $block sram_clock$sram_count]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block [$leaf_driver getMaster] sram_clock_buffer$sram_count]
      set sram_box [[$iterm getInst] getBBox]
      if {[$pin_box xMin] - [$sram_box xMin] < [$sram_box xMax] - [$pin_box xMax]} {
        $buffer setLocation [expr {[$sram_box xMin] - 3000}] [$pin_box yMin]
      } else {
        $buffer setLocation [expr {[$sram_box xMax] + 2000}] [$pin_box yMin]
      }
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      incr sram_count
      puts [format "SRAM %s on a buffer from %s, the parent of the clock of %d of its input flops" \
        [[$iterm getInst] getName] [$parent getName] $votes]
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best_distance 1e12
    foreach leaf $leaves {
      lassign $leaf net driver
      lassign [$driver getLocation] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "no register leaf for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts [format "SRAM %s on %s, %.1f um from its buffer" [[$iterm getInst] getName] [$best getName] [expr {$best_distance / 1000.0}]]
  }
}

legalize

# UNGATED REGISTERS
if {[info exists ::env(REGISTER_TREE_DELAY)]} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  estimate_parasitics -placement
  delay_register_tree $port_net {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
  legalize
}

# EARLY LEAVES
if {[info exists ::env(LEAF_SIZES)]} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  slow_early_leaves $port_net $::env(BALANCE_FRACTION) $::env(LEAF_SIZES)
  legalize
}

# BALANCE
# Leaf groups behind a clock gate clone arrive one gate later than the free
# ones, so early groups are delayed to the late ones. At the top, the register
# trees or the spine are then delayed at their start until the top's
# registers and the lanes' internal flops arrive together.
if {[info exists ::env(BALANCE_FRACTION)]} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  estimate_parasitics -placement
  set target {}
  for {set round 0} {$round < 2} {incr round} {
    set target [raise_early_groups $port_net $::env(BALANCE_FRACTION) $::env(BALANCE_WINDOW) $::env(BALANCE_STEP) $::env(BALANCE_BUFFER) $target]
    legalize
    estimate_parasitics -placement
  }
}
# SRAM CLOCK LEAD
# Each SRAM is set ahead of its earliest source flop, above the skew floor
# (flow/sram_lead.tcl).
if {[llength $sram_clocks]} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  source flow/sram_lead.tcl
  lead_sram_clocks -placement 12 0
}

if {[llength $lane_clocks]} {
  set lane_liberty [lsearch -inline $::env(MACRO_LIBS_SS) *dru_lane*]
  set internal [lane_internal_latency $lane_liberty]
  align_lanes $root_net $lane_clocks $internal $::env(ALIGN_FRACTION) 14 BUFx12f_ASAP7_75t_SL
  legalize
  estimate_parasitics -placement
  report_clock_balance $port_net $lane_clocks $internal $::env(STAGE_DIR)/clock_balance.rpt
}

# SCAN ORDER
if {[info exists ::env(SCAN_REORDER)]} {
  source flow/scan_reorder.tcl
  reorder_scan_chains
}

# PORT BUDGETS
# The budgets count from the mean clock arrival at the port registers, which
# the SDC measures once the tree is built.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_skew > $::env(STAGE_DIR)/clock_skew.rpt
report_clock_min_period >> $::env(STAGE_DIR)/clock_skew.rpt

# TIMING REPAIR
hold_clock_nets 1
repair_design_scan_free
set failing [sta::endpoint_violation_count max]
set percent [expr {min(100, max(1, int(ceil(100.0 * $::env(REPAIR_ENDPOINTS) / max($failing, 1)))))}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $percent -max_passes $::env(REPAIR_PASSES) -verbose
set lane_pins [lane_hold_margin 8]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_passes $::env(REPAIR_PASSES) -verbose
if {[llength $lane_pins]} {
  unset_clock_uncertainty -hold $lane_pins
}

set slvt_share [slvt_share]
puts [format "SLVT share %.1f%% of cells" $slvt_share]
if {$slvt_share > $::env(SLVT_MAX_PCT)} {
  error [format "SLVT is %.1f%% of cells, above %s%%" $slvt_share $::env(SLVT_MAX_PCT)]
}

# DETAILED PLACEMENT
legalize
mirror_cells
check_placement -verbose

global_connect
estimate_parasitics -placement
report_stage $::env(STAGE_DIR)
write_db $::env(STAGE_DIR)/$::env(LEVEL).odb
