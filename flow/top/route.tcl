# DESIGN
read_db $::env(RESULTS)/cts.odb
set ::env(CORNERS) {slow fast}
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set reports $::env(RESULTS)/reports
set start [clock seconds]

set_dont_use {*xp*_ASAP7* *x1p*_ASAP7* SDFL* DFFHQx4* DFFLQ* DHL* DLL* ICG*}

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
# Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 hold the supply mesh alone. Signals stay off
# M1, where router wires break the rule that V0 matches the M1 width inside the cells (V0.M1.AUX.3).
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL ROUTE
# The route stops here if any overflow is left.
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "global routes"

# REPAIR ON GLOBAL ROUTES
# dec_ready loads the ready, valid and cw_ready registers of stage B and enables its output clock gates
# in the same cycle. Its hold is left out of these repairs, which padded the shared part of its nets and
# so took the setup slack of every branch. The ECO stage pads the branches that need it.
set_false_path -hold -from [get_ports dec_ready*]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
unset_path_exceptions -hold -from [get_ports dec_ready*]
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "global routes after repair"
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/global_route_setup.rpt
puts [format "Route: global route and repair, %d s" [expr {[clock seconds] - $start}]]

# ANTENNAS
# The kit has no diode cell, so a repair would use metal bridges alone.
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "Route: $antennas antenna violations on global routes"
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# DETAILED ROUTE
set routing_start [clock seconds]
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt -verbose 1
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
puts "Route: [check_wiring] wiring faults"

# RESULT
# The database is written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS)/route.odb
write_def $::env(RESULTS)/route.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners "extracted"
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_clock_latency -include_internal_latency -scenes slow -digits 1
report_clock_skew -include_internal_latency -scenes slow -digits 1

# CLOCK FIGURES
# Slow corner, midway between early and late, on extracted wires.
set partition_times {}
set spine_times {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    continue
  }
  if {[[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
    lappend partition_times [expr {($early + $late) / 2}]
  } else {
    lappend spine_times [expr {($early + $late) / 2}]
  }
}
puts [format "Route: clock at the partition pins %.1f to %.1f ps, at the spine registers %.1f to %.1f ps (mean %.1f)" \
  [tcl::mathfunc::min {*}$partition_times] [tcl::mathfunc::max {*}$partition_times] \
  [tcl::mathfunc::min {*}$spine_times] [tcl::mathfunc::max {*}$spine_times] \
  [expr {[tcl::mathop::+ {*}$spine_times] / [llength $spine_times]}]]

# HOLD CELLS
# Repair names the buffers that it adds for hold hold<N>, in this stage and the tree stage alike.
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "Route: %d hold cells, %.1f um2, %.2f%% of the top's cell area" $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
report_design_area
puts [format "Route: %d s" [expr {[clock seconds] - $start}]]
