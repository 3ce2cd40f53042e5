# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 300 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# CLOCK CROSSINGS
# The tester drives the two scan clocks without a fixed phase, and no chain
# crosses between them, so functional crossings keep a bound of one period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# No hold relation exists between the two scan clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Same bound from the fabric clock to the core clock.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# No hold relation exists from the fabric clock to the core clock.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# MODE
# Scan shift holds the enable high, so every flop loads from its scan input.
set_case_analysis 1 [get_ports scan_en]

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

# CORE PORTS
set core_inputs [get_ports {l2_rret_valid l2_rret_tag[*] l2_rret_data[*] l2_rret_error l2_rreq_ready l2_wr_ready cmd_valid cmd_data[*] core_rst_n}]
set core_outputs [get_ports {l2_rret_ready l2_rreq_valid l2_rreq_addr[*] l2_rreq_tag[*] l2_wr_valid l2_wr_addr[*] l2_wr_data[*] cmd_ready cmd_done cmd_done_error}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# FABRIC PORTS
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fabric_rst_n}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 5000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 5000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# SCAN
# The last chain holds the fabric flops and every other chain the core flops.
set fabric_chain [expr {[llength [get_ports scan_in[*]]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_in [get_ports scan_in[$chain]]
  lappend core_scan_out [get_ports scan_out[$chain]]
}
set_input_delay {*}$core -max 5000 [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$core -min 0 [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$fabric -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -max 5000 [get_ports scan_in[$fabric_chain]]
set_input_delay {*}$fabric -min 0 [get_ports scan_in[$fabric_chain]]
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$fabric -max 5000 [get_ports scan_out[$fabric_chain]]
set_output_delay {*}$fabric -min 0 [get_ports scan_out[$fabric_chain]]
