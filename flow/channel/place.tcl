# DESIGN
read_db $::env(RESULTS)/scan.odb
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set start [clock seconds]

# ROUTING LAYERS
# The partition routes on M1 to M5 only; M6 and above belong to the top.
set_routing_layers -signal M2-M5 -clock M2-M5

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that the top sees one known load and driver.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# GLOBAL PLACEMENT
# A quarter of each layer is held back from the global router, which the placer reads too, since
# detailed routing on these four layers fills less than the global router counts.
set_global_routing_layer_adjustment M2-M5 0.25
# The band under the macros holds nearly every cell at about 61%. A target density just above that
# spreads them along the whole band: at 0.7 the placer packed its middle, and the horizontal tracks
# through each supply strap's via stacks there overflowed.
global_placement -timing_driven -density 0.62

# SRAM INTERFACE REGISTERS
source [file dirname [info script]]/pin_channels.tcl
puts "Placement: [place_at_pins [ord::get_db_block]] cells placed at their SRAM pins"

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
puts "Placement: [join_pin_channels [ord::get_db_block]] repair cells join the pin channels"

# SETUP REPAIR
puts [format "Placement: worst slack %.1f ps before setup repair" [sta::worst_slack -max]]
repair_timing -setup

# DETAILED PLACEMENT
# Setup repair can leave a driver far from its new buffer, so the electrical repair runs once more
# on the legal placement and its buffers are legalized in turn.
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
# Slow corner, ideal clocks, the constraints' derates and uncertainty.
set reports $::env(RESULTS)/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area
report_worst_slack -max
report_tns
puts [format "Placement: worst slack %.1f ps, total negative slack %.1f ps, %d s" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [expr {[clock seconds] - $start}]]

# RESULT
write_db $::env(RESULTS)/place.odb
write_def $::env(RESULTS)/place.def
