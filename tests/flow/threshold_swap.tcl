# Test of one round of the threshold swap (flow/threshold_swap.tcl): on a
# failing path from an RVT flop through three RVT buffers to an RVT flop, a
# round moves each of the five cells one step, to LVT, and counts five. Run by make threshold-swap-test; SWAP_PROC
# names the file of the round under test.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_verilog tests/cases/threshold_swap.v
link_design threshold_swap
# A period that the path misses, so that it is a failing setup path.
create_clock -period 20 [get_ports clk]
source $::env(SWAP_PROC)

set paths [find_timing_paths -path_delay max -group_path_count 1 -slack_max 0 -sort_by_slack]
if {[llength $paths] != 1} {
  error "expected one failing path, found [llength $paths]"
}
set moved [threshold_swap_round $paths -1e30]
set fails {}
if {[llength $moved] != 5 || [llength [lsort -unique $moved]] != 5} {
  lappend fails "the round counted [llength $moved] swaps ($moved), not five cells once each"
}
foreach {name master} {launch DFFHQNx1_ASAP7_75t_L buf0 BUFx2_ASAP7_75t_L buf1 BUFx2_ASAP7_75t_L buf2 BUFx2_ASAP7_75t_L capture DFFHQNx1_ASAP7_75t_L} {
  set now [[[[ord::get_db_block] findInst $name] getMaster] getName]
  if {$now ne $master} {
    lappend fails "$name is $now, not $master"
  }
}
if {[llength $fails]} {
  puts "threshold swap test FAILED:"
  foreach fail $fails {
    puts "  $fail"
  }
  exit 1
}
puts "threshold swap test passed: the two flops and three buffers moved one step to LVT, five swaps counted"
