# CLOCKS
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# CLOCK CROSSINGS
# Configuration and status cross through request and acknowledge synchronizers
# with payload held steady, so the crossing is bounded to one core period and
# not timed as a synchronous path.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Hold between the two clocks has no meaning for asynchronous clocks, and the
# bound above already covers the crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Same payload rule in the other direction, bounded to one core period.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# No hold relation exists from the fabric clock to the core clock.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# MODE
# Functional mode holds scan shift off, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views exist only at the typical corner, so their arcs take 10%:
# their delays, and their setup and hold checks, which -cell_delay leaves
# alone. Both checks grow by 10%; a check derate below 1 would loosen hold.
foreach sram {fakeram_256x128 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$sram]
}

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# L2 READ RETURN
set rret_inputs [get_ports {l2_rret_valid l2_rret_tag[*] l2_rret_data[*] l2_rret_error}]
set_input_delay {*}$core -max 578 $rret_inputs
set_input_delay {*}$core -min 0 $rret_inputs
set_output_delay {*}$core -max 578 [get_ports l2_rret_ready]
set_output_delay {*}$core -min 0 [get_ports l2_rret_ready]

# L2 READ REQUEST AND WRITE
set l2_inputs [get_ports {l2_rreq_ready l2_wr_ready}]
set l2_outputs [get_ports {l2_rreq_valid l2_rreq_addr[*] l2_rreq_tag[*] l2_wr_valid l2_wr_addr[*] l2_wr_data[*]}]
set_input_delay {*}$core -max 400 $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max 400 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# RESOLVE COMMAND
set cmd_inputs [get_ports {cmd_valid cmd_data[*]}]
set cmd_outputs [get_ports {cmd_ready cmd_done cmd_done_error}]
set_input_delay {*}$core -max 445 $cmd_inputs
set_input_delay {*}$core -min 0 $cmd_inputs
set_output_delay {*}$core -max 445 $cmd_outputs
set_output_delay {*}$core -min 0 $cmd_outputs

# AHB
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 800 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 800 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# RESETS
set_input_delay {*}$core -max 444.5 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$fabric -max 1000 [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]

# SCAN
# The last chain holds the fabric flops and every other chain the core flops.
set fabric_chain [expr {[llength [get_ports scan_in[*]]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_in [get_ports scan_in[$chain]]
  lappend core_scan_out [get_ports scan_out[$chain]]
}
set_input_delay {*}$core -max 444.5 [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$core -min 0 [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$fabric -max 1000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -max 1000 [get_ports scan_in[$fabric_chain]]
set_input_delay {*}$fabric -min 0 [get_ports scan_in[$fabric_chain]]
set_output_delay {*}$core -max 444.5 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$fabric -max 1000 [get_ports scan_out[$fabric_chain]]
set_output_delay {*}$fabric -min 0 [get_ports scan_out[$fabric_chain]]

# Scan data moves only in shift mode. With scan_en held at 0 every scan input
# of a flop is deselected, so nothing entering on scan_in is captured in
# functional mode, where the lane chains' pins lie up to 450 um from these
# ports. Setup alone is released, and hold stays checked.
set_false_path -setup -from [get_ports scan_in[*]]
# Nothing samples scan_out outside shift mode, so setup alone is released here.
set_false_path -setup -to [get_ports scan_out[*]]
