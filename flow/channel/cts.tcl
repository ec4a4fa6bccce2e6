# DESIGN
# Setup is repaired at the slow corner and hold at both.
read_db $::env(RESULTS)/place.odb
set ::env(CORNERS) {slow fast}
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set start [clock seconds]

# CLOCK WIRES
# Tree nets are planned on M5's values (19 ohm/um) instead of the platform's mean for clock wires
# (51 ohm/um), and the nets above the leaves are routed on M4 and M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M4-M5

# SCAN ENABLE
# Scan enable is held by case analysis in both modes, so repair would leave its net with all its
# loads; its tree is built here. During repair the enable is left free, so that the scan paths,
# whose hold only the shift mode checks, are repaired along with the functional ones. Its own
# paths are never timed by sign-off, as it is constant in each mode, and are left out here.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
repair_design -case_ports

# PIN CHANNELS
# Buffers that repair puts between a fenced register and its macro join the channel's fence, or
# each such wire would leave the channel and come back.
proc join_pin_channels {block} {
    set joined 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        regexp {gen_macro\\?\[([0-9]+)\\?\]} [$macro getName] -> slice
        set group [$block findGroup "sram_channel_$slice"]
        foreach iterm [$macro getITerms] {
            if {![regexp {^(wd_in|rd_out)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pending [list [$iterm getNet]]
            set seen {}
            while {[llength $pending]} {
                set net [lindex $pending 0]
                set pending [lrange $pending 1 end]
                dict set seen [$net getName] 1
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
                        continue
                    }
                    if {[$cell getGroup] eq "NULL"} {
                        $group addInst $cell
                        incr joined
                    }
                    foreach pin [$cell getITerms] {
                        set next [$pin getNet]
                        if {$next ne "NULL" && [$next getSigType] ni {POWER GROUND} && ![dict exists $seen [$next getName]]} {
                            lappend pending $next
                        }
                    }
                }
            }
        }
    }
    return $joined
}

# ROOT GATE AT THE CLOCK PIN
# The root gate stands right inside the clock pin, so the gated tree starts at the pin.
set root_gate [$block findInst u_root_gate.u_cell]
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_x [expr {[$pin_box xMin] - [[$root_gate getMaster] getWidth] - 2 * $row_height}]
set gate_y [expr {([$pin_box yMin] / $row_height) * $row_height}]
$root_gate setLocation $gate_x $gate_y
detailed_placement
$root_gate setPlacementStatus FIRM
puts [format "Clock tree: root gate at %.2f %.2f um" [ord::dbu_to_microns [lindex [$root_gate getLocation] 0]] \
    [ord::dbu_to_microns [lindex [$root_gate getLocation] 1]]]

# GATES ENABLED FROM PORTS
# A gate sees the clock before its registers, by as much as the tree below it, so an enable that
# comes from an input port in the same cycle loses that time. Such gates are copied, one copy for
# each compact group of at most 24 registers, so that each copy can drive its registers directly.
proc split_sinks {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_sinks [lrange $sorted $half end] $limit]]
}

foreach gate [$block getInsts] {
    if {$gate eq $root_gate || ![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set from_port 0
    foreach origin [get_fanin -to [get_pins [$gate getName]/ENA] -startpoints_only] {
        if {[$block findBTerm [get_full_name $origin]] ne "NULL"} {
            set from_port 1
        }
    }
    if {!$from_port} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set groups [split_sinks $sinks 24]
    set index 0
    foreach group $groups {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
        [$copy findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            lassign $sink iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
        incr index
    }
    puts "Clock tree: [$gate getName] enabled from a port, $index copies for [llength $sinks] registers"
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gated
}
global_connect
detailed_placement

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the macros a tree of their own, clocked well ahead of their input
# registers. Their clock pins are taken off before the tree and joined to the register tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set clock_term [$inst findITerm clk]
        dict set macro_clocks [$inst getName] [[$clock_term getNet] getName]
        $clock_term disconnect
    }
}

# CLOCK TREE
# Leaves of up to 40 registers at a slew of 80 ps gave the shallowest tree of those tried.
set tree_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_R -no_inverters \
    -max_skew 50 -max_slew 80 -sink_clustering_size 40
set_propagated_clock [all_clocks]

# SRAM CLOCK PINS ON THE REGISTER TREE
# The clock pins sit at the north end of the macros, 80 um and more from the nearest register leaf.
# Each pin channel gets a leaf buffer beside the two pins, fed from the net of the root gate's
# ungated tree that brings the macros closest to the mean arrival at the registers.
proc pin_latency {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

estimate_parasitics -placement
set register_arrivals {}
foreach pin [all_registers -clock_pins] {
    set time [pin_latency $pin slow]
    if {$time ne "" && ![get_property [get_property $pin instance] is_memory]} {
        lappend register_arrivals $time
    }
}
set target [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

set tree_nets {}
set pending [list [[$root_gate findITerm GCLK] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend pending [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}

set macros_by_slice {}
dict for {macro net_name} $macro_clocks {
    regexp {gen_macro\\?\[([0-9]+)\\?\]} $macro -> slice
    dict lappend macros_by_slice $slice $macro
}
set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
dict for {slice macros} $macros_by_slice {
    set buffer [odb::dbInst_create $block $sram_buffer_master "clock_sram_buffer$slice"]
    set net [odb::dbNet_create $block "clock_sram_slice$slice"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set sum_x 0
    foreach macro $macros {
        set clock_term [[$block findInst $macro] findITerm clk]
        $clock_term connect $net
        lassign [$clock_term getAvgXY] found pin_x pin_y
        incr sum_x $pin_x
    }
    $buffer setLocation [expr {$sum_x / [llength $macros]}] [expr {$pin_y - 5000}]
    $buffer setPlacementStatus PLACED
    [$block findGroup "sram_channel_$slice"] addInst $buffer
    detailed_placement

    # Candidates arrive early enough to leave room for the wire north and the buffer.
    set input [$buffer findITerm A]
    set candidates {}
    foreach tree_net $tree_nets {
        foreach iterm [$tree_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_arrival [pin_latency [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slow]
                lappend candidates [list [expr {abs($target - 90 - $driver_arrival)}] $tree_net]
            }
        }
    }
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 11] {
        set tree_net [lindex $candidate 1]
        $input connect $tree_net
        estimate_parasitics -placement
        set worst 0
        foreach macro $macros {
            set off [expr {abs([pin_latency [get_pins $macro/clk] slow] - $target)}]
            set worst [expr {max($worst, $off)}]
        }
        if {$best eq "" || $worst < $best_off} {
            set best $tree_net
            set best_off $worst
        }
        $input disconnect
    }
    $input connect $best
    puts [format "Clock tree: slice %s macros on %s, %.1f ps from the register mean of %.1f ps" \
        $slice [$best getName] $best_off $target]
}
estimate_parasitics -placement

# TREE FIGURES
# Slow corner; each latency is midway between early and late, as the port budgets count them.
proc tree_figures {label} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock_pins] {
        set time [pin_latency $pin slow]
        if {$time eq ""} {
            continue
        } elseif {[get_property [get_property $pin instance] is_memory]} {
            lappend macros $time
        } else {
            lappend registers $time
        }
    }
    set all [concat $registers $macros]
    puts [format "Clock tree: %s, slow corner: registers %.1f to %.1f ps (mean %.1f), macros %.1f to %.1f ps, skew %.1f ps" \
        $label [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
        [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
        [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

tree_figures "built"
set reports $::env(RESULTS)/reports
report_cts -out_file $reports/cts_tree.rpt
puts [format "Clock tree: worst setup %.1f ps, worst hold %.1f ps before repair" [sta::worst_slack -max] [sta::worst_slack -min]]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
odb::dbBoolProperty_create $block clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
puts [format "Clock tree: worst setup %.1f ps, worst hold %.1f ps on the budgets after the tree" \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# SETUP REPAIR
repair_design
repair_timing -setup

# HOLD REPAIR
# Both corners are loaded, so the fast corner sets most of the hold padding. The margin covers the
# few picoseconds by which hold inside the partition reads worse in flat timing.
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
}
repair_timing -hold -hold_margin 5
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        set master [$inst getMaster]
        incr hold_count
        set hold_area [expr {$hold_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}

# DETAILED PLACEMENT
puts "Clock tree: [join_pin_channels $block] repair cells join the pin channels"
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
puts [format "Clock tree: %d hold cells, %.1f um2, %.2f%% of cell area" $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
tree_figures "repaired"
report_clock_skew -scenes slow -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area
foreach scene {slow fast} {
    puts [format "Clock tree: %s corner, setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
puts [format "Clock tree: %d s" [expr {[clock seconds] - $start}]]

# RESULT
write_db $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def
