# LIBRARIES
# One corner a session, as a view loaded beside another corner's takes on its figures.
set ::env(CORNERS) $::env(CORNER)
source [file dirname [info script]]/../flow/channel/libraries.tcl
set_thread_count $::env(NUM_CORES)

# NETLISTS
# The top's netlist names the partition as a cell, which the partition's own netlist then defines.
foreach netlist $::env(MEASURE_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(MEASURE_TOP)

# COPIES OF THE PARTITION
set block_instances {}
foreach entry $::env(MEASURE_BLOCKS) {
    lassign [split $entry =] cell spef
    set copies [get_cells -hierarchical -filter "ref_name == $cell" *]
    if {![llength $copies]} {
        error "no instance of $cell in $::env(MEASURE_TOP)"
    }
    foreach instance $copies {
        dict set block_instances [get_full_name $instance] $spef
    }
    puts "Measure: [llength $copies] copies of $cell"
}

# PARASITICS
proc read_parasitics {} {
    global block_instances
    read_spef $::env(MEASURE_SPEF)
    dict for {instance spef} $block_instances {
        read_spef -path $instance $spef
    }
}

read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The constraints set port loads after the first read, and those are timed only once the parasitics are read again.
read_parasitics
set_propagated_clock [all_clocks]
