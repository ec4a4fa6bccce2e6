# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]

# FABRIC CLOCK
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports hclk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the derate of the cells. Only flat timing across the
# partitions loads it, so the derate is set where the view is present.
set sram_cells [get_lib_cells -quiet */fakeram_256x128]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# TEST CONTROL
# Scan enable is held high for the whole shift, which selects the scan inputs and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_rst_n hresetn dm_valid* dm_header* dm_count* dm_data* dec_ready* ahb_sel ahb_write ahb_ready ahb_addr* ahb_trans* ahb_size* ahb_wdata* scan_en scan_in*}]
set_load 5 [all_outputs]
# Outputs are given a slew limit, as the kit's own limits bind only cell inputs and would leave the long wires
# to the north and south edges unrepaired.
set_max_transition 150 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# Core scan chains
# The last chain is the spine's hclk chain, the others run on core_clk.
set fabric_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < $fabric_chain} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core_outside -max 2000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

# Fabric scan chain
set_input_delay {*}$fabric_outside -max 2000 [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric_outside -min 0 [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric_outside -max 2000 [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric_outside -min 0 [get_ports "scan_out\[$fabric_chain\]"]

# Functional core ports, held by the tester during shift
set core_inputs [get_ports {dm_valid* dm_header* dm_count* dm_data* dec_ready* scan_en}]
set core_outputs [get_ports {dm_ready* dec_valid* dec_first* dec_last* dec_channel* dec_profile* dec_data*}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Functional fabric ports, held by the tester during shift
set fabric_inputs [get_ports {hresetn ahb_sel ahb_write ahb_ready ahb_addr* ahb_trans* ahb_size* ahb_wdata*}]
set fabric_outputs [get_ports {ahb_rdata* ahb_readyout ahb_resp}]
set_input_delay {*}$fabric_outside -max 2000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 2000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# CORE RESET
# core_rst_n is timed from its pin with no clock.
set_input_delay 0 [get_ports core_rst_n]
# core_rst_n is asserted and released without regard to core_clk and enters only the reset synchronizer,
# so its path is bounded to one core period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer settles whatever edge it captures, so there is no hold check on the reset pin.
set_false_path -hold -from [get_ports core_rst_n]

# CLOCK CROSSINGS
# The tester runs both clocks from its own sources, so the crossings stay asynchronous in shift. The enable and
# mask set is held in hclk registers while a synchronized toggle tells the core to load it, so one core period
# bounds its wires and the toggle's.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Held data and a toggle into a synchronizer need no hold check against an unrelated clock.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# A counter word is held in core registers while a synchronized toggle tells hclk to load its shadow, so one
# core period bounds these wires as well.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Held data and a toggle into a synchronizer need no hold check against an unrelated clock.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
