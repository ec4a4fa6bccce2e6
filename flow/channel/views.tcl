# DESIGN
# One corner a session: with several loaded, every view would take the slow corner's clock-to-output.
read_db $::env(VIEWS_DB)
source [file dirname [info script]]/libraries.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set corner [lindex $corners 0]
set views $::env(RESULTS)/views
file mkdir $views

# CONSTRAINTS WITHOUT DRIVING CELLS
# The model would count the driving cell of the clock port into every arc, and the top adds its own
# driver, so the views are timed from a copy of the constraints without the set_driving_cell lines.
set ::clock_tree_built [expr {[odb::dbBoolProperty_find $block clock_tree_built] ne "NULL"}]
set source [open $::env(SDC)]
set lines [split [read $source] "\n"]
close $source
set constraints $views/constraints_$corner.sdc
set copy [open $constraints w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $copy
read_sdc $constraints

# PARASITICS
set routed [expr {[[$block findNet core_clk] getWire] ne "NULL"}]
if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
puts [format "Views: %s corner, %s database, clock tree %s, worst setup %.1f ps, worst hold %.1f ps" \
    $corner [expr {$routed ? "routed" : "placed"}] [expr {$::clock_tree_built ? "built" : "ideal"}] \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# VIEWS
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
