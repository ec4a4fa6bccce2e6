# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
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
# Scan enable is held high for the whole shift, which selects the scan inputs and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {dm_valid dm_header dm_count* dm_data* scan_in* scan_en core_rst_n cw_ready cfg_*}]
set_load 5 [get_ports {dm_ready scan_out* cw_valid cw_first cw_last cw_profile* cw_data* cw_req stat_*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Scan chains
# The outer ports carry the top's share of the functional budgets on top of the 2,000 ps.
set_input_delay {*}$outside -max 2130 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2075 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports, held by the tester during shift
set_input_delay {*}$outside -max 2180 [get_ports {dm_valid dm_header dm_count* dm_data*}]
set_input_delay {*}$outside -max 2110 [get_ports {dm_valid dm_header dm_data[0] dm_data[1] dm_data[2] dm_data[3]}]
set_input_delay {*}$outside -min 0 [get_ports {dm_valid dm_header dm_count* dm_data*}]
set_output_delay {*}$outside -max 2075 [get_ports dm_ready]
set_output_delay {*}$outside -min 0 [get_ports dm_ready]
set_input_delay {*}$outside -max 2000 [get_ports {cw_ready cfg_enable cfg_profiles* core_rst_n scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {cw_ready cfg_enable cfg_profiles* core_rst_n scan_en}]
set_output_delay {*}$outside -max 2000 [get_ports {cw_valid cw_first cw_last cw_profile* cw_data* cw_req stat_dropped stat_errored}]
set_output_delay {*}$outside -min 0 [get_ports {cw_valid cw_first cw_last cw_profile* cw_data* cw_req stat_dropped stat_errored}]
