# DESIGN
# Setup is repaired at the slow corner and hold at both.
read_db $::env(RESULTS)/place.odb
set ::env(CORNERS) {slow fast}
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set db [ord::get_db]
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
source [file dirname [info script]]/pin_channels.tcl

# ROOT GATE AT THE CLOCK PIN
# The root gate stands right inside the clock pin and takes the strongest plain gate cell, as it
# drives the trunk's first buffer.
set root_gate [$block findInst u_root_gate.u_cell]
$root_gate swapMaster [$db findMaster ICGx5_ASAP7_75t_R]
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_x [expr {[$pin_box xMin] - [[$root_gate getMaster] getWidth] - 2 * $row_height}]
set gate_y [expr {([$pin_box yMin] / $row_height) * $row_height}]
$root_gate setLocation $gate_x $gate_y
$root_gate setPlacementStatus PLACED
set gated_root [[$root_gate findITerm GCLK] getNet]
set always_root [[$block findBTerm core_clk] getNet]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the macros a tree of their own, clocked well ahead of their input
# registers. Their clock pins are taken off here and fed from the trunk further down.
set macros_by_slice {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk] disconnect
        regexp {gen_macro\\?\[([0-9]+)\\?\]} [$inst getName] -> slice
        dict lappend macros_by_slice $slice $inst
    }
}

# ZONES
# Registers are grouped within the logic band or within one pin channel, never across a macro.
set die_width [[$block getDieArea] xMax]
set band_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
}
set band_top [expr {$band_top - [ord::microns_to_dbu 1.08]}]
set band_middle [expr {$band_top / 2}]
set channels {}
foreach group [$block getGroups] {
    if {[regexp {^sram_channel_([0-9]+)$} [$group getName] -> slice]} {
        set box [lindex [[$group getRegion] getBoundaries] 0]
        dict set channels $slice [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
}

proc by_zone {loads} {
    global band_top channels
    set zones {}
    foreach load $loads {
        lassign $load iterm x y
        set zone band
        if {$y >= $band_top} {
            set nearest ""
            dict for {slice box} $channels {
                set distance [expr {abs($x - ([lindex $box 0] + [lindex $box 2]) / 2)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    set zone channel_$slice
                }
            }
        }
        dict lappend zones $zone $load
    }
    return $zones
}

proc split_loads {loads limit {diameter 0}} {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $limit && ($diameter == 0 || max($width, $height) <= $diameter)} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit $diameter] \
        [split_loads [lrange $sorted $half end] $limit $diameter]]
}

proc centroid {loads} {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
    }
    return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# A cell placed inside a pin channel joins the channel's fence, or legalizing would push it out.
proc place_cell {cell x y} {
    global channels
    $cell setLocation [expr {int($x - [[$cell getMaster] getWidth] / 2)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
    dict for {slice box} $channels {
        lassign $box x0 y0 x1 y1 group
        if {$x >= $x0 && $x <= $x1 && $y >= $y0} {
            $group addInst $cell
        }
    }
}

# GATE COPIES
# Every gate below the root gate is copied for each compact group of registers, at most 24 within
# 18 um, and each copy stands among its registers and drives them directly. The copy then sees the
# clock one cell ahead of its registers, which leaves its enable nearly the whole period.
set gate_master [$db findMaster ICGx5_ASAP7_75t_R]
set group_limit 24
set group_span [ord::microns_to_dbu 18]
set leaf_loads {gated {} always {}}
set leaf_nets {}
set gates {}
foreach inst [$block getInsts] {
    if {$inst ne $root_gate && [string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set copies 0
foreach gate $gates {
    set side [expr {[[$gate findITerm CLK] getNet] eq $always_root ? "always" : "gated"}]
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set index 0
    dict for {zone part} [by_zone $sinks] {
        foreach group [split_loads $part $group_limit $group_span] {
            if {$index == 0} {
                set copy $gate
                set net $gated
                $copy swapMaster $gate_master
                [$copy findITerm CLK] disconnect
            } else {
                set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
                foreach pin {ENA SE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                incr copies
            }
            incr index
            foreach sink $group {
                set iterm [lindex $sink 0]
                if {[$iterm getNet] ne $net} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            lassign [centroid $group] x y
            place_cell $copy $x $y
            lappend leaf_nets $net
            dict lappend leaf_loads $side [list [$copy findITerm CLK] $x $y]
        }
    }
}
puts "Clock tree: [llength $gates] gates, $copies copies"

# LEAF BUFFERS
# Registers without a gate of their own get a leaf buffer for each group, so that every register
# hangs one cell below a tap.
set leaf_master [$db findMaster BUFx6f_ASAP7_75t_R]
set leaf_count 0
foreach side {gated always} {
    set root [expr {$side eq "gated" ? $gated_root : $always_root}]
    set sinks {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $root_gate} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
            $iterm disconnect
        }
    }
    dict for {zone part} [by_zone $sinks] {
        foreach group [split_loads $part $group_limit $group_span] {
            set cell [odb::dbInst_create $block $leaf_master clock_leaf$leaf_count]
            set net [odb::dbNet_create $block clock_leaf${leaf_count}_out]
            $net setSigType CLOCK
            [$cell findITerm Y] connect $net
            foreach sink $group {
                [lindex $sink 0] connect $net
            }
            lassign [centroid $group] x y
            place_cell $cell $x $y
            lappend leaf_nets $net
            dict lappend leaf_loads $side [list [$cell findITerm A] $x $y]
            incr leaf_count
        }
    }
}
puts "Clock tree: $leaf_count leaf buffers"

# TRUNKS
# Each trunk is a root buffer beside the root gate, centre buffers at the middle of the band, branch
# buffers spread evenly along the band's midline, and taps of at most 16 leaf cells. The taps of a pin
# channel hang on a branch buffer of their own at the channel's mouth: the bank's taps in the westernmost
# channel, 88 um up from a branch buffer shared with nine band taps, were clocked 20 ps after the other
# taps of that branch, and their 384 registers were the partition's latest, 35 ps after the median
# (sign-off extraction of the partition of commit 7063981 at the slow corner). The centres stay side by
# side at the middle: each at the middle of its own half, on the partition of commit 6143f7c, clocked
# the half away from the root gate about 40 ps after the other.
# The always-on trunk's few loads are scattered along the outer edge, so its taps also span at most
# 36 um. Over a wider spread the tree builder adds two levels below a tap and clocks its far loads
# about 50 ps late.
# The gated trunk is built of SLVT buffers, which take about a fifth off its insertion. The
# always-on trunk carries few registers and is built of RVT buffers, which bring them to about
# the gated registers' arrival.
set trunk_cells {}
set tap_nets {}
set sram_nets {}
set branch_nets {}
set upper_nets {}

proc trunk_cell {name master x y {input ""}} {
    global block db trunk_cells
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    if {$input ne ""} {
        [$cell findITerm A] connect $input
    }
    place_cell $cell $x $y
    lappend trunk_cells $cell
    return $net
}

proc build_trunk {prefix input loads centre_count branch_count masters row {tap_span 0}} {
    global block die_width band_top band_middle gate_x gate_y row_height tap_nets branch_nets upper_nets
    lassign $masters root_master centre_master branch_master tap_master
    set root [trunk_cell ${prefix}_root $root_master [expr {$gate_x - 4 * $row_height}] [expr {$gate_y + $row * $row_height}] $input]
    lappend upper_nets $root
    for {set index 0} {$index < $centre_count} {incr index} {
        set centre($index) [trunk_cell ${prefix}_centre$index $centre_master [expr {$die_width / 2}] \
            [expr {$band_middle + ($index - $centre_count / 2) * $row_height}] $root]
        lappend upper_nets $centre($index)
    }
    set branches {}
    set channel_branches {}
    set index 0
    dict for {zone part} [by_zone $loads] {
        foreach group [split_loads $part 16 $tap_span] {
            lassign [centroid $group] x y
            set net [trunk_cell ${prefix}_tap$index $tap_master $x $y]
            foreach load $group {
                [lindex $load 0] connect $net
            }
            lappend tap_nets $net
            if {[string match channel_* $zone]} {
                dict lappend channel_branches $zone [list $index $x]
            } else {
                dict lappend branches [expr {min($branch_count - 1, int(double($x) * $branch_count / $die_width))}] $index
            }
            incr index
        }
    }
    dict for {branch members} $branches {
        set net [trunk_cell ${prefix}_branch$branch $branch_master [expr {$die_width * (2 * $branch + 1) / (2 * $branch_count)}] \
            $band_middle $centre([expr {$branch * $centre_count / $branch_count}])]
        lappend branch_nets $net
        foreach index $members {
            [[$block findInst ${prefix}_tap$index] findITerm A] connect $net
        }
    }
    dict for {zone members} $channel_branches {
        set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
        set net [trunk_cell ${prefix}_branch_$zone $branch_master $x [expr {$band_top - $row_height}] \
            $centre([expr {min($centre_count - 1, int(double($x) * $centre_count / $die_width))}])]
        lappend branch_nets $net
        foreach member $members {
            [[$block findInst ${prefix}_tap[lindex $member 0]] findITerm A] connect $net
        }
    }
    puts "Clock tree: $prefix, $index taps on [expr {[dict size $branches] + [dict size $channel_branches]}] branches"
}

set branch_count 10
build_trunk clock_trunk $gated_root [dict get $leaf_loads gated] 2 $branch_count \
    {BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} 0
build_trunk clock_always $always_root [dict get $leaf_loads always] 1 2 \
    {BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} 2 [ord::microns_to_dbu 36]

# SRAM CLOCK PINS ON THE TRUNK
# The clock pins sit at the north end of the macros, 80 um and more from the band. Each pin
# channel gets a tap of its own halfway up, fed from the branch below it, and a buffer beside the
# two clock pins.
dict for {slice macros} $macros_by_slice {
    lassign [dict get $channels $slice] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    lassign [[[lindex $macros 0] findITerm clk] getAvgXY] found pin_x pin_y
    set branch [expr {min($branch_count - 1, int(double($x) * $branch_count / $die_width))}]
    set net [trunk_cell clock_sram_tap$slice BUFx16f_ASAP7_75t_SL $x [expr {($band_top + $pin_y) / 2}] \
        [$block findNet clock_trunk_branch${branch}_out]]
    lappend sram_nets $net
    set net [trunk_cell clock_sram_slice$slice BUFx16f_ASAP7_75t_SL $x [expr {$pin_y - [ord::microns_to_dbu 5]}] $net]
    foreach macro $macros {
        [$macro findITerm clk] connect $net
    }
}

# Trunk cells are legalized once and then held; the tree builder and repair leave them as they are.
detailed_placement
foreach cell [concat $trunk_cells [list $root_gate]] {
    $cell setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap cell $trunk_cells { $cell getName }]]
set_dont_touch [get_nets [lmap net [concat $upper_nets $branch_nets] { $net getName }]]

# CLOCK TREE
# Trees are built below the taps and the gates only; at this size most of them need no buffer.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tree_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
clock_tree_synthesis -buf_list $tree_buffers -no_inverters -clk_nets [lmap net [concat $leaf_nets $tap_nets] { $net getName }] \
    -max_skew 30 -max_slew 90 -sink_clustering_size 64
set_propagated_clock [all_clocks]
foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [string match clkbuf* [$inst getName]]} {
        lassign [$inst getLocation] x y
        place_cell $inst [expr {$x + [[$inst getMaster] getWidth] / 2}] $y
    }
}
detailed_placement

# TAP BALANCE
# Each tap buffer is resized to bring its registers nearest the median arrival of all taps. The
# late arrival at the slow corner is the measure, since it is quick to update after each swap.
# A tap output slower than 60 ps at the slow corner is not taken. The wires are estimated from a
# global route with the route stage's layers: on estimates from placement, the taps beside the
# centre buffers came out up to 40 ps ahead of those in the pin channels once routed (build of
# commit b9b015a, tap outputs from 207.6 to 248.3 ps at the slow corner), since placement reckons
# neither the detours of the branch wires up the channels nor the load of the routed trunk.
set_routing_layers -signal M1-M5 -clock M4-M5
set_global_routing_layer_adjustment M1-M5 0.25
global_route -allow_congestion
estimate_parasitics -global_routing
proc sample_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        while {[regexp {^(BUF|ICG)} [[$inst getMaster] getName] -> kind]} {
            set output [[$inst findITerm [expr {$kind eq "ICG" ? "GCLK" : "Y"}]] getNet]
            set iterm ""
            foreach load [$output getITerms] {
                if {[$load isInputSignal]} {
                    set iterm $load
                    break
                }
            }
            set inst [$iterm getInst]
        }
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# LEAF BALANCE
# A gate copy or leaf buffer with few registers clocked them up to 30 ps ahead of the other leaves of
# its tap: on the sign-off extraction of the partition of commit 7063981 at the slow corner, the
# partition's earliest registers, at 252.8 ps, hung alone on leaf buffers of taps whose registers
# averaged 280 ps, and such leaves set the partition's spread of register clocks. Each leaf cell is
# resized to bring the mean of its registers nearest the mean of its tap's leaves, ahead of the taps'
# own balance and within the same bound on the output slew.
proc leaf_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]]} {
            lappend pins {*}[leaf_pins [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* [$master getName]]} {
            lappend pins {*}[leaf_pins [[$inst findITerm GCLK] getNet]]
        } elseif {[$master isSequential]} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}
set leaf_masters {
    BUF {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
         BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
    ICG {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
}
set leaves_by_tap {}
foreach net $leaf_nets {
    set pins [leaf_pins $net]
    if {![llength $pins]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set cell [$iterm getInst]
            set output [[$iterm getMTerm] getName]
        }
    }
    set kind [expr {[string match ICG* [[$cell getMaster] getName]] ? "ICG" : "BUF"}]
    set input [[$cell findITerm [expr {$kind eq "ICG" ? "CLK" : "A"}]] getNet]
    dict lappend leaves_by_tap [$input getName] [list $cell $kind $output $pins]
}
set leaf_resized 0
set leaf_count 0
set leaf_spread_before 0.0
set leaf_spread_after 0.0
dict for {tap leaves} $leaves_by_tap {
    set means [lmap leaf $leaves { mean_arrival [lindex $leaf 3] }]
    set target [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
    set leaf_spread_before [expr {max($leaf_spread_before, [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means])}]
    foreach leaf $leaves {
        lassign $leaf cell kind output pins
        incr leaf_count
        set original [$cell getMaster]
        set best $original
        set best_off [expr {abs([mean_arrival $pins] - $target)}]
        if {$best_off <= 2} {
            continue
        }
        foreach name [dict get $leaf_masters $kind] {
            set master [$db findMaster $name]
            if {$master eq "NULL"} {
                continue
            }
            $cell swapMaster $master
            set off [expr {abs([mean_arrival $pins] - $target)}]
            if {$off < $best_off - 0.5 && [get_property [get_pins [$cell getName]/$output] slew_max] <= 60} {
                set best $master
                set best_off $off
            }
        }
        $cell swapMaster $best
        if {$best ne $original} {
            incr leaf_resized
        }
    }
    set means [lmap leaf $leaves { mean_arrival [lindex $leaf 3] }]
    set leaf_spread_after [expr {max($leaf_spread_after, [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means])}]
}
puts [format "Clock tree: %d of %d leaf cells resized, widest spread of leaf means within a tap %.1f ps before and %.1f ps after" \
    $leaf_resized $leaf_count $leaf_spread_before $leaf_spread_after]

set samples {}
foreach net [concat $tap_nets $sram_nets] {
    dict set samples [regsub {_out$} [$net getName] {}] [sample_pins $net]
}
set means [lsort -real [lmap {name pins} $samples { mean_arrival $pins }]]
set target [lindex $means [expr {[llength $means] / 2}]]
set tap_masters {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
    BUFx6f_ASAP7_75t_SL BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set resized 0
dict for {name pins} $samples {
    set cell [$block findInst $name]
    set original [$cell getMaster]
    set best $original
    set best_off [expr {abs([mean_arrival $pins] - $target)}]
    if {$best_off > 2} {
        unset_dont_touch [get_cells $name]
        foreach master $tap_masters {
            $cell swapMaster [$db findMaster $master]
            set off [expr {abs([mean_arrival $pins] - $target)}]
            if {$off < $best_off - 0.5 && [get_property [get_pins $name/Y] slew_max] <= 60} {
                set best [$cell getMaster]
                set best_off $off
            }
        }
        $cell swapMaster $best
        set_dont_touch [get_cells $name]
    }
    if {$best ne $original} {
        incr resized
    }
}
foreach cell $trunk_cells {
    $cell setPlacementStatus PLACED
}
detailed_placement
foreach cell $trunk_cells {
    $cell setPlacementStatus FIRM
}
estimate_parasitics -placement
puts [format "Clock tree: taps from %.1f to %.1f ps at the late slow arrival, %d of %d resized towards %.1f ps" \
    [lindex $means 0] [lindex $means end] $resized [llength $means] $target]

# TREE FIGURES
# Slow corner; each latency is midway between early and late, as the port budgets count them.
proc pin_latency {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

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
