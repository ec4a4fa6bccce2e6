source [file dirname [info script]]/read_levels.tcl
set figures [open $::env(FIGURES) w]
puts $figures "level $::env(MEASURE_TOP)"
puts $figures "mode $::env(MODE)"
puts $figures "corner $::env(CORNER)"

# SLACK
puts $figures [format "setup_ps %.1f" [sta::worst_slack -max]]
puts $figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $figures [format "hold_ps %.1f" [sta::worst_slack -min]]
puts $figures [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
with_output_to_variable annotation { report_parasitic_annotation }
set unannotated 0
foreach {- count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation] {
    incr unannotated $count
}
puts $figures "unannotated_drivers $unannotated"

set reports [file rootname $::env(FIGURES)]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > ${reports}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > ${reports}_hold.rpt
report_parasitic_annotation -report_unannotated > ${reports}_parasitics.rpt

# CLOCK SINKS
# Rising-edge flops and SRAM clock pins of each clock, by the copy of the partition that holds them.
# Clock gates drive the tree and are no sinks.
proc sink_group {name} {
    global block_instances
    foreach instance [dict keys $block_instances] {
        if {[string first "$instance/" $name] == 0} {
            return $instance
        }
    }
    return $::env(MEASURE_TOP)
}

set sinks {}
foreach clock [all_clocks] {
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            continue
        }
        set name [get_full_name $pin]
        set cell [$pin instance]
        set kind [expr {[get_property $cell is_memory] || [get_property $cell is_macro] ? "macros" : "flops"}]
        dict lappend sinks [get_name $clock] [list $pin $name [sink_group $name] $kind [expr {$late - $rise}] [expr {$early - $rise}]]
    }
}

# INSERTION
# Insertion is the late arrival, with the late derate, at the corner of the session.
dict for {clock entries} $sinks {
    set lates [lmap entry $entries { lindex $entry 4 }]
    puts $figures [format "insertion %s %d %.1f" $clock [llength $entries] [tcl::mathfunc::max {*}$lates]]
    set groups {}
    foreach entry $entries {
        dict lappend groups "[lindex $entry 2] [lindex $entry 3]" [lindex $entry 4]
    }
    foreach key [lsort -dictionary [dict keys $groups]] {
        set times [dict get $groups $key]
        puts $figures [format "group %s %s %d %.1f %.1f %.1f" $clock $key [llength $times] \
            [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
    }
}

# SKEW OF THE CORE CLOCK
# Skew between two sinks is the late arrival at one less the early arrival at the other, less the
# difference of late and early at the last tree pin that both share, which is pessimism and not skew.
# Pairs are formed among the latest and the earliest sinks. A pair outside them can exceed the largest
# skew found by no more than the bounds below, so the larger of the two figures is reported.
proc tree_path {pin} {
    set path {}
    for {set step 0} {$step < 500} {incr step} {
        set vertex [lindex [$pin vertices] 0]
        set edges [$vertex in_edge_iterator]
        set next ""
        while {[$edges has_next]} {
            set edge [$edges next]
            if {$next eq "" && [$edge role] in {wire combinational "Reg Clk to Q" "Latch En to Q"}} {
                set next [$edge from_pin]
            }
        }
        $edges finish
        if {$next eq ""} {
            return $path
        }
        set pin $next
        dict set path [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
    }
    error "clock path of [get_full_name $pin] has no start"
}

set entries [dict get $sinks core_clk]
set candidates 200
set by_late [lsort -real -decreasing -index 4 $entries]
set by_early [lsort -real -increasing -index 5 $entries]
set latest [lrange $by_late 0 [expr {$candidates - 1}]]
set earliest [lrange $by_early 0 [expr {$candidates - 1}]]
set paths {}
foreach entry [concat $latest $earliest] {
    dict set paths [lindex $entry 1] [tree_path [lindex $entry 0]]
}

set skew -1e9
foreach late_entry $latest {
    set late_path [dict get $paths [lindex $late_entry 1]]
    foreach early_entry $earliest {
        if {[lindex $late_entry 1] eq [lindex $early_entry 1]} {
            continue
        }
        set credit 0.0
        dict for {pin spread} [dict get $paths [lindex $early_entry 1]] {
            if {[dict exists $late_path $pin] && $spread > $credit} {
                set credit $spread
            }
        }
        set pair [expr {[lindex $late_entry 4] - [lindex $early_entry 5] - $credit}]
        if {$pair > $skew} {
            set skew $pair
            set worst_pair [list [lindex $late_entry 1] [lindex $early_entry 1]]
        }
    }
}
set bound $skew
if {[llength $entries] > $candidates} {
    set bound [expr {max($bound, [lindex $by_late $candidates 4] - [lindex $by_early 0 5], \
        [lindex $by_late 0 4] - [lindex $by_early $candidates 5])}]
}
set mids [lmap entry $entries { expr {([lindex $entry 4] + [lindex $entry 5]) / 2} }]
puts $figures [format "skew core_clk %.1f %.1f %s %s" $bound \
    [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}] {*}$worst_pair]
puts $figures "end"
close $figures
puts "Measure: flat timing of $::env(MEASURE_TOP), $::env(MODE) mode, $::env(CORNER) corner, written to $::env(FIGURES)"
