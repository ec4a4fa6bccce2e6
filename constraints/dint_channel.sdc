# CORE CLOCK
create_clock -name core_clk -period 697.5 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# TEST CONTROL
# Scan enable is held low in functional mode, which opens the data inputs of the scan flops.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {dm_valid dm_header dm_count* dm_data* scan_in* scan_en core_rst_n cw_ready cfg_*}]
set_load 5 [get_ports {dm_ready scan_out* cw_valid cw_first cw_last cw_profile* cw_data* cw_req stat_*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Demapper port, outer edge
# Each outer port's budget is the specification's 280 ps plus the top's share between its port and this pin:
# the port buffer in the outer strip, the strip wire, the top's hold delay cells and the offset of the top's
# reference register. The count and the data bits above the profile go straight into the head registers,
# whose short paths the top pads for hold, so their share is the larger. dm_valid, dm_header and the profile
# bits are decoded on arrival and take no padding at the top.
set_input_delay {*}$outside -max 460 [get_ports {dm_valid dm_header dm_count* dm_data*}]
set_input_delay {*}$outside -max 390 [get_ports {dm_valid dm_header dm_data[0] dm_data[1] dm_data[2] dm_data[3]}]
set_input_delay {*}$outside -min 0 [get_ports {dm_valid dm_header dm_count* dm_data*}]
set_output_delay {*}$outside -max 355 [get_ports dm_ready]
set_output_delay {*}$outside -min 0 [get_ports dm_ready]

# Scan chains, outer edge
set_input_delay {*}$outside -max 410 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 355 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Decoder-side port, inner edge
set_output_delay {*}$outside -max 395 [get_ports {cw_valid cw_first cw_last cw_profile* cw_data* cw_req}]
set_output_delay {*}$outside -min 0 [get_ports {cw_valid cw_first cw_last cw_profile* cw_data* cw_req}]
set_input_delay {*}$outside -max 365 [get_ports cw_ready]
set_input_delay {*}$outside -min 0 [get_ports cw_ready]

# Configuration and counters, inner edge
# The configuration relay stands by the partition's pins, and its hop kept 54 ps at the top on the build
# of commit 0ba1c40, so 40 ps of it go to the partition, where cfg_enable crosses to dm_ready's register
# at the outer edge.
set_input_delay {*}$outside -max 385 [get_ports {cfg_enable cfg_profiles*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_enable cfg_profiles*}]
set_output_delay {*}$outside -max 395 [get_ports {stat_dropped stat_errored}]
set_output_delay {*}$outside -min 0 [get_ports {stat_dropped stat_errored}]

# Reset and scan enable, inner edge
set_input_delay {*}$outside -max 425 [get_ports {core_rst_n scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {core_rst_n scan_en}]
