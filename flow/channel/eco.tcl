# DESIGN
read_db $::env(RESULTS)/route.odb
set ::env(CORNERS) {slow fast}
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $::env(NUM_CORES)
set reports $::env(RESULTS)/reports
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set start [clock seconds]

# Scan enable stays free for repair, as in the tree stage.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

proc report_corners {label} {
    foreach scene {slow fast} {
        puts [format "ECO: %s, %s corner, setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
}

proc count_violations {file} {
    detailed_route -check_only -output_drc $file
    set report [open $file]
    set count [regexp -all -line {^violation type} [read $report]]
    close $report
    return $count
}

# ROUTED DESIGN
set_routing_layers -signal M1-M5 -clock M4-M5
remove_fillers
extract_parasitics -ext_model_file $rules -for_timing
report_corners "routed"

# REPAIR ON EXTRACTED WIRES
# Slews are held to 290 ps, as in the route stage.
set_max_transition 290 [current_design]
# Rounds of setup, hold and electrical repair, each routed and extracted again; a round that makes
# things worse is undone. The hold margin is the one of the tree stage; the setup margin covers
# sign-off's extraction, which read 1.6 ps worse than the flow's on the first clean route.
repair_routed_timing -rounds 4 -setup_margin 5 -hold_margin 5 -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer M1 -top_routing_layer M5]
report_corners "repaired"

# LAST ROUTER VIOLATIONS
puts "ECO: [finish_route] router violations left after mending"

# FILL
filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_SL}
global_connect
check_placement

# CHECKS
puts "ECO: [count_violations $reports/final_drc.rpt] router violations after fill"
puts "ECO: [check_antennas -report_file $reports/antenna_final.rpt] antenna violations"
check_wiring

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rules -for_timing
report_corners "final"
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area
puts [format "ECO: %d s" [expr {[clock seconds] - $start}]]

# RESULT
write_db $::env(RESULTS)/eco.odb
write_def $::env(RESULTS)/eco.def
file mkdir $::env(RESULTS)/final
write_db $::env(RESULTS)/final/$::env(DESIGN).odb
write_def $::env(RESULTS)/final/$::env(DESIGN).def
