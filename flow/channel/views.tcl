# DESIGN
# One corner a session: with several loaded, every view would take the slow corner's clock-to-output.
read_db $::env(VIEWS_DB)
source [file dirname [info script]]/libraries.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set corner [lindex $corners 0]
set views $::env(RESULTS)/views
file mkdir $views

# PARASITICS
# The wires come first: the constraints take their reference register, the one nearest the mean clock
# arrival, when they are read. On the partition of commit f3dcc1b a reference taken without wires was
# clocked 18.5 ps after the one taken on them at the slow corner, which put the view's minimum period
# at 702.8 ps where the eco stage had read 14.8 ps of setup slack.
set routed [expr {[[$block findNet core_clk] getWire] ne "NULL"}]
proc parasitics {} {
    if {$::routed} {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
}
parasitics

# CONSTRAINTS WITHOUT DRIVING CELLS
# The model would count the driving cell of the clock port into every arc, and the top adds its own
# driver, so the views are timed from a copy of the constraints without the set_driving_cell lines.
# The wires are taken again, since port loads set after them are timed wrongly until then.
set ::clock_tree_built [expr {[odb::dbBoolProperty_find $block clock_tree_built] ne "NULL"}]
set source [open $::env(SDC)]
set lines [split [read $source] "\n"]
close $source
set constraints $views/constraints_$corner.sdc
set copy [open $constraints w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $copy
read_sdc $constraints
parasitics
puts [format "Views: %s corner, %s database, clock tree %s, worst setup %.1f ps, worst hold %.1f ps" \
    $corner [expr {$routed ? "routed" : "placed"}] [expr {$::clock_tree_built ? "built" : "ideal"}] \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# VIEWS
set view $views/$::env(DESIGN)_$corner.lib
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $view

# MINIMUM PERIOD
# The model writer's minimum period on the clock pin follows none of the partition's paths: 745 ps at the slow
# corner and 419 ps at the fast one, where the timer in the same session gives 687 and 617 ps, port paths
# included, in line with the worst slack. The view takes the timer's figure, in the view's unit of 1 ps.
set min_period [expr {[sta::find_clk_min_period [get_clocks core_clk] 1] * 1e12}]
set file [open $view]
set text [read $file]
close $file
set value [format %.5f $min_period]
set pattern {(timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")[0-9.]+}
if {![regexp {time_unit : "1ps"} $text] || [regsub $pattern $text "\\1$value\\2$value" text] != 1} {
    error "views: $view has no single minimum period in ps"
}
set file [open $view w]
puts -nonewline $file $text
close $file
puts [format "Views: minimum period %.1f ps" $min_period]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
