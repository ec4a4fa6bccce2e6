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

# PORT REGISTER BALANCE
# Sign-off holds each register on a port path within 5% of the period of the mean arrival of all
# registers, at every corner. The always-on trunk's subtrees below the taps are RVT, and RVT scales
# more from corner to corner than the SLVT gated trunk, which carries most of the registers and so
# sets the mean. A port register can therefore sit late at the slow corner or early at the fast
# one. Registers late at the slow corner by more than late_aim get the RVT tree buffers between
# their tap and themselves swapped for SLVT twins, which keeps every pin and wire in place. A tap
# whose port registers all come early at the fast corner by more than early_aim gets a delay
# buffer ahead of it, placed and routed here. The repair rounds below then see the new arrivals.
set db [ord::get_db]
set block [ord::get_db_block]
set port_skew_limit [expr {0.05 * [get_property [get_clocks core_clk] period]}]
set late_aim [expr {$port_skew_limit - 15}]
set early_aim [expr {$port_skew_limit - 10}]

proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc instance_of {pin_name} {
    regsub {/[^/]+$} $pin_name {}
}

# Registers on a path from an input other than the clock, or on a path to an output.
proc port_registers {} {
    set registers {}
    foreach pin [all_registers -clock_pins] {
        dict set registers [instance_of [get_full_name $pin]] $pin
    }
    set found {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set name [instance_of [get_full_name [get_property $path endpoint]]]
        if {[dict exists $registers $name]} {
            dict set found $name [dict get $registers $name]
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1000] {
        set name [instance_of [get_full_name [get_property $path startpoint]]]
        if {[dict exists $registers $name]} {
            dict set found $name [dict get $registers $name]
        }
    }
    return $found
}

proc register_means {} {
    set means {}
    set pins [all_registers -clock_pins]
    foreach scene {slow fast} {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [clock_arrival $pin $scene]}]
        }
        dict set means $scene [expr {$sum / [llength $pins]}]
    }
    return $means
}

# Clock cells from a register up to its tap, the first placed-and-fixed trunk cell; the tap last.
proc clock_path {register} {
    global block
    set inst [$block findInst $register]
    set iterm [$inst findITerm CLK]
    set cells {}
    while {1} {
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return $cells
        }
        lappend cells $driver
        if {[$driver getPlacementStatus] eq "FIRM"} {
            return $cells
        }
        set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    }
}

proc balance_report {label registers means} {
    foreach scene {slow fast} {
        set worst_late 0.0
        set worst_early 0.0
        dict for {name pin} $registers {
            set off [expr {[clock_arrival $pin $scene] - [dict get $means $scene]}]
            set worst_late [expr {max($worst_late, $off)}]
            set worst_early [expr {min($worst_early, $off)}]
        }
        puts [format "ECO: %s, %s corner, port registers from %.1f to %+.1f ps about the mean of %.1f ps" \
            $label $scene $worst_early $worst_late [dict get $means $scene]]
    }
}

set port_registers [port_registers]
set means [register_means]
balance_report "port registers before balance" $port_registers $means

set swapped {}
set early_taps {}
set other_taps {}
dict for {name pin} $port_registers {
    set path [clock_path $name]
    set tap [lindex $path end]
    if {[clock_arrival $pin slow] - [dict get $means slow] > $late_aim} {
        foreach cell [lrange $path 0 end-1] {
            set master [[$cell getMaster] getName]
            if {[regexp {^(BUF.*)_ASAP7_75t_R$} $master -> base]} {
                set twin [$db findMaster ${base}_ASAP7_75t_SL]
                if {$twin ne "NULL"} {
                    $cell swapMaster $twin
                    dict set swapped [$cell getName] $master
                }
            }
        }
    }
    if {[dict get $means fast] - [clock_arrival $pin fast] > $early_aim} {
        dict set early_taps [$tap getName] 1
    } else {
        dict set other_taps [$tap getName] 1
    }
}
puts "ECO: [dict size $swapped] tree buffers on late port registers' clock paths swapped to SLVT"

set delay_master [$db findMaster BUFx2_ASAP7_75t_R]
set delay_taps {}
foreach name [dict keys $early_taps] {
    if {![dict exists $other_taps $name]} {
        lappend delay_taps $name
    }
}
if {[llength $delay_taps]} {
    # Only the new buffers move: every other cell is held for the legalisation. Nets on the new
    # buffers are routed with the incremental global route and a detailed route.
    global_route -start_incremental
    set delayed {}
    foreach name $delay_taps {
        set tap [$block findInst $name]
        set input [[$tap findITerm A] getNet]
        # The trunk's cells and nets are held from repair; the hold is lifted for the edit.
        set held_input [$input isDoNotTouch]
        set held_tap [$tap isDoNotTouch]
        $input setDoNotTouch 0
        $tap setDoNotTouch 0
        set cell [odb::dbInst_create $block $delay_master ${name}_port_delay]
        set output [odb::dbNet_create $block ${name}_port_delay_out]
        $output setSigType CLOCK
        [$cell findITerm A] connect $input
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $output
        [$cell findITerm Y] connect $output
        $input setDoNotTouch $held_input
        $tap setDoNotTouch $held_tap
        $output setDoNotTouch $held_input
        lassign [$tap getLocation] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend delayed $cell
        set wire [$input getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $delayed $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach cell $delayed {
        $cell setPlacementStatus FIRM
        set_dont_touch [get_cells [$cell getName]]
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M1 -top_routing_layer M5
    extract_parasitics -ext_model_file $rules -for_timing
}
puts "ECO: [llength $delay_taps] delay buffers ahead of taps whose port registers are all early"
balance_report "port registers after balance" $port_registers [register_means]

# EARLY LEAVES
# Flat timing holds the spread of all core registers' clocks, both levels together, to 120 ps, and the
# partition's own spread is most of it. On the sign-off extraction of the partition of commit 7063981
# the registers spread from 252.8 to 318.9 ps at the slow corner, about a mean of 283 ps, and the
# earliest 1% lay more than 18 ps under the mean, on leaf buffers and gate copies with few registers. A
# leaf cell whose earliest register lies more than early_leaf_aim under the mean at the slow corner
# gets a delay buffer ahead of it, placed and routed here, unless its latest register would then lie
# more than late_leaf_bound over the mean. The repair rounds below then see the new arrivals.
set early_leaf_aim 20.0
set late_leaf_bound 15.0
set leaf_delay 20.0
set means [register_means]
set leaves {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [instance_of [get_full_name $pin]]
    if {[[[$block findInst $name] getMaster] isBlock]} {
        continue
    }
    set leaf [lindex [clock_path $name] 0]
    if {$leaf eq "" || [$leaf getPlacementStatus] eq "FIRM"} {
        continue
    }
    dict lappend leaves [$leaf getName] [clock_arrival $pin slow]
}
set early_leaves {}
dict for {name arrivals} $leaves {
    set mean [dict get $means slow]
    if {[tcl::mathfunc::min {*}$arrivals] < $mean - $early_leaf_aim
            && [tcl::mathfunc::max {*}$arrivals] + $leaf_delay <= $mean + $late_leaf_bound} {
        lappend early_leaves $name
    }
}
if {[llength $early_leaves]} {
    global_route -start_incremental
    set delayed {}
    foreach name $early_leaves {
        set leaf [$block findInst $name]
        set pin [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]
        set input [[$leaf findITerm $pin] getNet]
        set held_input [$input isDoNotTouch]
        $input setDoNotTouch 0
        set cell [odb::dbInst_create $block $delay_master ${name}_leaf_delay]
        set output [odb::dbNet_create $block ${name}_leaf_delay_out]
        $output setSigType CLOCK
        [$cell findITerm A] connect $input
        [$leaf findITerm $pin] disconnect
        [$leaf findITerm $pin] connect $output
        [$cell findITerm Y] connect $output
        $input setDoNotTouch $held_input
        lassign [$leaf getLocation] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend delayed $cell
        set wire [$input getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $delayed $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach cell $delayed {
        $cell setPlacementStatus FIRM
        set_dont_touch [get_cells [$cell getName]]
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M1 -top_routing_layer M5
    extract_parasitics -ext_model_file $rules -for_timing
}
set arrivals [lmap pin [all_registers -clock_pins -edge_triggered] {
    expr {[[[$block findInst [instance_of [get_full_name $pin]]] getMaster] isBlock] ? [continue] : [clock_arrival $pin slow]}
}]
puts [format "ECO: %d delay buffers ahead of early leaves; registers from %.1f to %.1f ps at the slow corner" \
    [llength $early_leaves] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# INPUT PADDING
# The tree stage pads the inputs for hold on estimates of the clock, and on the routed partition those
# paths keep more hold than the fast corner asks for, while each delay cell costs about 30 ps of their
# setup at the slow corner. The demapper budget at the top needs that time, and the views' session,
# which times the ports from a reference register of its own, read the configuration and reset inputs
# 16 ps worse than this stage. On each chain of delay cells between an input and its register, the
# cells nearest the register are taken out while the chain's hold at the fast corner keeps
# input_hold_margin over one cell's delay there. A chain starts either on the input's own net or after
# a load select ahead of a register, such as a head register's, where it serves the input and the skid
# entry alike; its hold is then the worst of both paths. The repair rounds below pad again any input
# that then falls under their own margin. Scan inputs are timed in the shift mode alone and keep theirs.
set input_hold_margin 10.0
set input_cell_delay 13.0
proc hold_chains {net} {
    set chains {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        if {![regexp {^hold[0-9]+$} [$inst getName]]} {
            lappend chains {*}[hold_chains [[$inst findITerm Y] getNet]]
            continue
        }
        set chain [list $inst]
        while 1 {
            set loads [lmap load [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
                expr {[$load isInputSignal] ? $load : [continue]}
            }]
            set next [[lindex $loads 0] getInst]
            if {[llength $loads] != 1 || ![regexp {^hold[0-9]+$} [$next getName]]} break
            lappend chain $next
        }
        lappend chains $chain
    }
    return $chains
}
# The chain of delay cells that ends at a register's data pin, the cell nearest the register last.
proc register_chain {iterm} {
    set chain {}
    while 1 {
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        set loads [lmap load [[$iterm getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        if {$driver eq "" || [llength $loads] != 1 || ![regexp {^hold[0-9]+$} [$driver getName]]} {
            return $chain
        }
        set chain [linsert $chain 0 $driver]
        set iterm [$driver findITerm A]
    }
}
set padded_ports [get_ports {dm_valid dm_header dm_count* dm_data* cfg_* core_rst_n cw_ready}]
set chains {}
foreach port $padded_ports {
    foreach chain [hold_chains [[$block findBTerm [get_full_name $port]] getNet]] {
        dict set chains [[lindex $chain 0] getName] $chain
    }
}
set port_chains [dict size $chains]
foreach pin [get_fanout -from $padded_ports -endpoints_only -flat] {
    set name [get_full_name $pin]
    set inst [$block findInst [regsub {/[^/]+$} $name {}]]
    if {$inst eq "NULL"} continue
    set chain [register_chain [$inst findITerm [regsub {^.*/} $name {}]]]
    if {[llength $chain] && ![dict exists $chains [[lindex $chain 0] getName]]} {
        dict set chains [[lindex $chain 0] getName] $chain
    }
}
puts "ECO: [dict size $chains] delay chains on the inputs, [expr {[dict size $chains] - $port_chains}] of them ahead of a register"
global_route -start_incremental
set removed {}
set upstream {}
dict for {first chain} $chains {
    set hold [get_property [get_pins [[lindex $chain 0] getName]/A] slack_min]
    set count [expr {min([llength $chain], int(($hold - $input_hold_margin) / $input_cell_delay))}]
    if {$count <= 0} continue
    lappend removed {*}[lmap inst [lrange $chain end-[expr {$count - 1}] end] { $inst getName }]
    if {$count < [llength $chain]} {
        lappend upstream [[lindex $chain end-$count] getName]
    } else {
        foreach iterm [[[[lindex $chain 0] findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend upstream [[$iterm getInst] getName]
            }
        }
    }
}
if {[llength $removed]} {
    remove_buffers {*}$removed
    # An upstream cell may itself be a delay cell that another chain took out; remove_buffers has
    # then dropped the wires of the nets that it changed.
    foreach name [lsort -unique $upstream] {
        if {[$block findInst $name] eq "NULL"} continue
        set wire [[[[$block findInst $name] findITerm Y] getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M1 -top_routing_layer M5
extract_parasitics -ext_model_file $rules -for_timing
puts "ECO: [llength $removed] delay cells taken off the inputs"
report_corners "input padding trimmed"

# REPAIR ON EXTRACTED WIRES
# Slews are held to 290 ps, as in the route stage. The outputs are held to 130 ps: at the top, dm_ready
# runs from its pin to the top's port by a short wire and meets the top's output slew limit of 150 ps
# there, and its driver stood 63 um inside the partition with a slew of 169 ps at the port.
set_max_transition 290 [current_design]
set_max_transition 130 [all_outputs]
# Rounds of setup, hold and electrical repair, each routed and extracted again; a round that makes
# things worse is undone. The hold margin is the one of the tree stage. The setup margin covers
# sign-off's extraction, which read 1.6 ps worse than the flow's on the first clean route, and the
# views' session, which times the ports from a reference register of its own without the driving
# cells: after the port-register balance it read core_rst_n to ready_q 7.9 ps worse than this stage,
# and a view's minimum period over the clock period fails at the top.
repair_routed_timing -rounds 4 -setup_margin 12 -hold_margin 5 -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer M1 -top_routing_layer M5]
report_corners "repaired"

# M1 JUMPERS ON CELL PINS
# The router at times passes between two M2 wires through a cell pin's short arm, by an M1 run with a V1
# via at each end that crosses the arm at right angles and widens it. Over a contact under the arm the
# kit's rules then read the M1 as wider than the contact: the sign-off DRC of the partition of commit
# 7063981 found one (V0.M1.AUX.3 at 70.21, 11.21 um) among the 33 runs that scripts/m1_jumpers.py lists
# on that layout. Each listed run is blocked on M1 while its net is routed again, and the blockages are
# taken away afterwards; the stage stops with an error if runs are left after three rounds.
set jumper_script [file normalize [file join [file dirname [info script]] .. .. scripts m1_jumpers.py]]
set cell_lefs [lmap flavour {R SL} { file join $::env(PLATFORM_DIR) lef asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
proc m1_jumpers {} {
    write_def $::reports/jumpers.def
    set found [exec python3 $::jumper_script $::reports/jumpers.def {*}$::cell_lefs]
    file delete $::reports/jumpers.def
    return [split [string trim $found] "\n"]
}
set m1_layer [[ord::get_db_tech] findLayer M1]
set jumper_rounds 0
while 1 {
    set jumpers [lsearch -all -inline -not [m1_jumpers] {}]
    puts "ECO: [llength $jumpers] M1 jumpers across pin arms"
    if {![llength $jumpers]} {
        break
    }
    if {[incr jumper_rounds] > 3} {
        error "ECO: M1 jumpers across pin arms left after three rounds: [lrange $jumpers 0 9]"
    }
    global_route -start_incremental
    set blockages {}
    foreach jumper $jumpers {
        lassign $jumper name x1 y1 x2 y2
        lappend blockages [odb::dbObstruction_create $block $m1_layer $x1 $y1 $x2 $y2]
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M1 -top_routing_layer M5
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
}

# LAST ROUTER VIOLATIONS
puts "ECO: [finish_route] router violations left after mending"

# FILL
filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_SL}
global_connect
check_placement

# SUPPLY VIAS AT SRAM PIN EDGES
# A strap that crosses an SRAM right at its pin edge drops vias onto the SRAM's M4 supply bars within
# 40 nm of the wires on the signal pins there, which breaks M4's spacing. Those vias are removed; the
# bars keep the vias of the other straps across the macro.
set edge_distance [ord::microns_to_dbu 0.1]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {[$inst getOrient] in {MY R180} ? [$box xMax] : [$box xMin]}]
  lappend edges [list $x [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || [[[$box getBlockVia] getBottomLayer] getName] ne "M4"} {
        continue
      }
      foreach edge $edges {
        lassign $edge x left right bottom top
        if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top
            && min(abs([$box xMin] - $x), abs([$box xMax] - $x)) < $edge_distance} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "ECO: $removed supply vias removed at SRAM pin edges"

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
