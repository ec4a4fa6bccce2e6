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
# Skew between two sinks is the late arrival at one (launch) less the early arrival at the other
# (capture), less the largest difference of late and early on the tree pins that both share, which is
# pessimism and not skew. Every pair of sinks counts, whether or not a path joins them.
proc tree_parent {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex in_edge_iterator]
    set parent ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {$parent eq "" && [$edge role] in {wire combinational "Reg Clk to Q" "Latch En to Q"}} {
            set parent [$edge from_pin]
        }
    }
    $edges finish
    return $parent
}

proc arrival_spread {pin} {
    expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}
}

proc tree_path {pin} {
    set path {}
    for {set step 0} {$step < 500} {incr step} {
        set pin [tree_parent $pin]
        if {$pin eq ""} {
            return $path
        }
        dict set path [get_full_name $pin] [arrival_spread $pin]
    }
    error "clock path of [get_full_name $pin] has no start"
}

# Candidates: the latest and the earliest sinks
set entries [dict get $sinks core_clk]
set candidates 200
if {[info exists ::env(SKEW_CANDIDATES)]} {
    set candidates $::env(SKEW_CANDIDATES)
}
set by_late [lsort -real -decreasing -index 4 $entries]
set by_early [lsort -real -increasing -index 5 $entries]
set latest [lrange $by_late 0 [expr {$candidates - 1}]]
set earliest [lrange $by_early 0 [expr {$candidates - 1}]]
set paths {}
foreach entry [concat $latest $earliest] {
    dict set paths [lindex $entry 1] [tree_path [lindex $entry 0]]
}

set candidate -1e9
foreach late_entry $latest {
    set late_path [dict get $paths [lindex $late_entry 1]]
    foreach early_entry $earliest {
        if {[lindex $late_entry 1] eq [lindex $early_entry 1]} {
            continue
        }
        set credit 0.0
        set branch none
        dict for {pin spread} [dict get $paths [lindex $early_entry 1]] {
            if {![dict exists $late_path $pin]} {
                continue
            }
            if {$branch eq "none"} {
                set branch $pin
            }
            if {$spread > $credit} {
                set credit $spread
            }
        }
        set pair [expr {[lindex $late_entry 4] - [lindex $early_entry 5] - $credit}]
        if {$pair > $candidate} {
            set candidate $pair
            set candidate_pair [list [lindex $late_entry 1] [lindex $late_entry 4] \
                [lindex $early_entry 1] [lindex $early_entry 5] $credit $branch]
        }
    }
}

# Bound for a pair outside the candidates, without credit
set outside -1e9
if {[llength $entries] > $candidates} {
    set outside [expr {max([lindex $by_late $candidates 4] - [lindex $by_early 0 5], \
        [lindex $by_late 0 4] - [lindex $by_early $candidates 5])}]
}

# Exact worst pair
# The tree is walked up from every sink, then down from its roots, keeping the latest and the earliest
# sink below each pin. Two sinks below different fanouts of a pin branch there, and take the largest
# credit of that pin and the pins above it.
array set parent {}
array set children {}
array set pin_spread {}
array set sink_late {}
array set sink_early {}
set roots {}
foreach entry $entries {
    lassign $entry pin name - - late early
    set sink_late($name) $late
    set sink_early($name) $early
    set walked [dict create $name 1]
    while {![info exists parent($name)]} {
        set next [tree_parent $pin]
        if {$next eq ""} {
            set parent($name) ""
            lappend roots $name
            break
        }
        set next_name [get_full_name $next]
        if {[dict exists $walked $next_name]} {
            error "clock path of [lindex $entry 1] loops at $next_name"
        }
        dict set walked $next_name 1
        set parent($name) $next_name
        lappend children($next_name) $name
        if {![info exists pin_spread($next_name)]} {
            set pin_spread($next_name) [arrival_spread $next]
        }
        set pin $next
        set name $next_name
    }
}

proc consider {late launch early capture credit branch} {
    global exact exact_pair
    set pair [expr {$late - $early - $credit}]
    if {$pair > $exact} {
        set exact $pair
        set exact_pair [list $launch $late $capture $early $credit $branch]
    }
}

# Returns the latest and the earliest sink below a pin, with their arrivals. Above is the credit of the
# pins above it.
proc below {name above} {
    global children pin_spread sink_late sink_early parent
    set credit $above
    if {[info exists pin_spread($name)] && $pin_spread($name) > $credit} {
        set credit $pin_spread($name)
    }
    set late -1e9
    set launch ""
    set early 1e9
    set capture ""
    if {[info exists children($name)]} {
        foreach child $children($name) {
            lassign [below $child $credit] child_late child_launch child_early child_capture
            if {$launch ne ""} {
                consider $child_late $child_launch $early $capture $credit $name
                consider $late $launch $child_early $child_capture $credit $name
            }
            if {$child_late > $late} {
                set late $child_late
                set launch $child_launch
            }
            if {$child_early < $early} {
                set early $child_early
                set capture $child_capture
            }
        }
    }

    # A sink that also drives the tree shares only the pins above it with the sinks below it.
    if {[info exists sink_late($name)]} {
        if {$launch ne ""} {
            set branch [expr {$parent($name) eq "" ? "none" : $parent($name)}]
            consider $sink_late($name) $name $early $capture $above $branch
            consider $late $launch $sink_early($name) $name $above $branch
        }
        if {$sink_late($name) > $late} {
            set late $sink_late($name)
            set launch $name
        }
        if {$sink_early($name) < $early} {
            set early $sink_early($name)
            set capture $name
        }
    }
    return [list $late $launch $early $capture]
}

set exact -1e9
set late -1e9
set early 1e9
foreach root $roots {
    lassign [below $root 0.0] root_late root_launch root_early root_capture
    if {$late > -1e9} {
        consider $root_late $root_launch $early $capture 0.0 none
        consider $late $launch $root_early $root_capture 0.0 none
    }
    if {$root_late > $late} {
        set late $root_late
        set launch $root_launch
    }
    if {$root_early < $early} {
        set early $root_early
        set capture $root_capture
    }
}

# The figure is the worst candidate pair where no pair outside can exceed it, else the exact pair,
# which must lie between the two.
if {$candidate >= $outside} {
    set source candidate
    set figure_pair $candidate_pair
    if {abs($exact - $candidate) > 0.001} {
        error [format "exact skew %.3f differs from the worst candidate pair %.3f" $exact $candidate]
    }
} else {
    set source exact
    set figure_pair $exact_pair
    if {$exact < $candidate - 0.001 || $exact > $outside + 0.001} {
        error [format "exact skew %.3f lies outside the candidates %.3f and the bound %.3f" $exact $candidate $outside]
    }
}
lassign $figure_pair launch launch_late capture capture_early credit branch
set figure [expr {$launch_late - $capture_early - $credit}]

# A path from the launch register to the capture register
set capture_cell [[get_pins $capture] instance]
set joined [expr {[llength [find_timing_paths -from [get_pins $launch] -to $capture_cell -path_delay max]] ? "path" : "no_path"}]

set mids [lmap entry $entries { expr {([lindex $entry 4] + [lindex $entry 5]) / 2} }]
set outside_text [expr {$outside > -1e9 ? [format %.1f $outside] : "none"}]
puts $figures [format "skew core_clk %.1f %s %.1f %s %.1f %s %.1f %s %.1f %.1f %s %s" $figure $source $candidate \
    $outside_text [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}] \
    $launch $launch_late $capture $capture_early $credit $branch $joined]

# PATH GROUPS
# Worst path, total negative slack and failing endpoints of every group, for setup and for hold.
foreach {check delay} {setup max hold min} {
    set worst {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        dict set worst [$end path_group_name] $end
    }
    set failing {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count [sta::endpoint_count] -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $end slack]
        if {$slack < 0} {
            dict lappend failing [$end path_group_name] $slack
        }
    }
    foreach group [lsort [dict keys $worst]] {
        set end [dict get $worst $group]
        set slacks [expr {[dict exists $failing $group] ? [dict get $failing $group] : {}}]
        set launch_clock [$end startpoint_clock]
        set capture_clock [$end target_clk]
        puts $figures [format "path %s %s %.1f %.1f %d %s %s %s %s %.1f %.1f" $check [string map {" " _} $group] \
            [get_property $end slack] [tcl::mathop::+ 0.0 {*}$slacks] [llength $slacks] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
            [expr {$launch_clock eq "NULL" ? "none" : [get_name $launch_clock]}] \
            [expr {$capture_clock eq "NULL" ? "none" : [get_name $capture_clock]}] \
            [sta::time_sta_ui [$end data_arrival_time]] [sta::time_sta_ui [$end data_required_time]]]
    }
}
puts $figures "end"
close $figures
puts "Measure: flat timing of $::env(MEASURE_TOP), $::env(MODE) mode, $::env(CORNER) corner, written to $::env(FIGURES)"
