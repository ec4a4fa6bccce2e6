# DESIGN
read_db $::env(RESULTS)/cts.odb
set ::env(CORNERS) {slow fast}
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/pin_channels.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set reports $::env(RESULTS)/reports
set start [clock seconds]

# Scan enable stays free for repair, as in the tree stage.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

proc report_corners {label} {
    foreach scene {slow fast} {
        puts [format "Route: %s, %s corner, setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
}

# ROUTING LAYERS
# Signals may use M1 as well. Without it the pin-channel mouths did not route (10,446 violations
# left on M2 to M5). Clock trunks stay on M4 and M5.
set_routing_layers -signal M1-M5 -clock M4-M5
set_global_routing_layer_adjustment M1-M5 0.25

# GLOBAL ROUTE
# What overflow is left lies in the gcells that straddle the macros' pin edges, whose share
# inside the macro leaves them no horizontal capacity, and one or two tracks at the mouths of
# the pin channels. The detailed router reaches those pins from the channel side.
global_route -congestion_report_file $reports/congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
report_corners "global routes"

# REPAIR ON GLOBAL ROUTES
# Slews are repaired to 290 ps against the library's 320 ps, which sign-off's derated extraction
# exceeded by up to 31 ps on nets that the flow read as legal.
set_max_transition 290 [current_design]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
puts "Route: [join_pin_channels [ord::get_db_block]] repair cells join the pin channels"
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "global routes after repair"
puts [format "Route: global route and repair, %d s" [expr {[clock seconds] - $start}]]

# ANTENNAS
puts "Route: [check_antennas -report_file $reports/antenna.rpt] antenna violations on global routes"

# DETAILED ROUTE
# The router ends a start whose count falls slowly; with a time limit it goes on with new starts
# while they gain. Routes that close end before the limit.
set routing_start [clock seconds]
detailed_route -bottom_routing_layer M1 -top_routing_layer M5 -droute_time_limit 1500 -output_drc $reports/route_drc.rpt -verbose 1
puts [format "Route: detailed route, %d s" [expr {[clock seconds] - $routing_start}]]

# FILL
# Both flavours are needed, as each filler must match the implant of the cells beside it.
filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_SL}
global_connect
check_placement

# CHECKS
detailed_route -check_only -output_drc $reports/final_drc.rpt
set report [open $reports/final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "Route: $violations router violations after fill"
puts "Route: [check_antennas -report_file $reports/antenna_final.rpt] antenna violations"
check_wiring

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_corners "extracted"
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_design_area
puts [format "Route: %d s" [expr {[clock seconds] - $start}]]

# RESULT
write_db $::env(RESULTS)/route.odb
write_def $::env(RESULTS)/route.def
