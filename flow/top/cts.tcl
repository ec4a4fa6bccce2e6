# DESIGN
# Setup is repaired at the slow corner and hold at both.
read_db $::env(RESULTS)/place.odb
set ::env(CORNERS) {slow fast}
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set reports $::env(RESULTS)/reports
set start [clock seconds]

# CELL CHOICE
set_dont_use {*xp*_ASAP7* *x1p*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICG*}

# CLOCK WIRES
# Tree nets are planned on M5's values (19 ohm/um) instead of the platform's mean for clock wires
# (51 ohm/um).
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# SCAN ENABLE
# Scan enable is held by case analysis in both modes, so repair would leave its net with all its loads.
# It is left free here, its tree is built, and the scan paths, whose hold only the shift mode checks,
# are repaired with the functional ones. Its own paths are constant in each mode and are left out.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
repair_design -case_ports

# PARTITION CLOCK PINS
# Each row of partitions has its two clock pins facing each other across the spine, at the middle of
# the inner edges. The trunk runs up the spine's centre line.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {gen_channel\\?\[(\d+)\\?\]} [$inst getName] -> channel
    dict lappend partition_pins [expr {$channel / 2}] [$inst findITerm core_clk]
  }
}
set row_y {}
set sum_x 0
foreach row [lsort -integer [dict keys $partition_pins]] {
  set sum_y 0
  foreach iterm [dict get $partition_pins $row] {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  lappend row_y [expr {$sum_y / 2}]
}
set centre_x [expr {$sum_x / (2 * [llength $row_y])}]

# CLOCK TRUNK
# A binary tree of hand-placed buffers: the root at the clock pin, a trunk to the centre tap between
# rows 1 and 2, branches to the taps between rows 0 and 1 and between rows 2 and 3, and from each of
# these a branch to the middle of each row. Wires longer than trunk_step get repeaters at even spacing.
# The trunk is built of SLVT buffers, as the partition's trunk is.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set trunk_step [expr {150 * $dbu}]
set trunk_cells {}

proc trunk_buffer {name x y input} {
  global block trunk_master trunk_cells
  set buffer [odb::dbInst_create $block $trunk_master $name]
  set x [expr {$x - [$trunk_master getWidth] / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  lappend trunk_cells $buffer
  return $output
}

proc trunk_branch {name from_y to_y input} {
  global centre_x trunk_step
  set length [expr {abs($to_y - $from_y)}]
  set segments [expr {max(1, int(ceil(double($length) / $trunk_step)))}]
  for {set step 1} {$step < $segments} {incr step} {
    set y [expr {$from_y + ($to_y - $from_y) * $step / $segments}]
    set input [trunk_buffer "${name}_repeater$step" $centre_x $y $input]
  }
  return [trunk_buffer $name $centre_x $to_y $input]
}

set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set sinks [$port_net getITerms]
set root_y [expr {[[[lindex [$clock_port getBPins] 0] getBBox] yMax] + 2 * $dbu}]
set root [trunk_buffer clock_trunk_root $centre_x $root_y $port_net]

set centre_y [expr {([lindex $row_y 1] + [lindex $row_y 2]) / 2}]
set centre_net [trunk_branch clock_trunk_centre $root_y $centre_y $root]
set tap_nets {}
foreach {half first second} {0 0 1 1 2 3} {
  set quarter_y [expr {([lindex $row_y $first] + [lindex $row_y $second]) / 2}]
  set quarter [trunk_branch clock_trunk_quarter$half $centre_y $quarter_y $centre_net]
  foreach row [list $first $second] {
    lappend tap_nets [trunk_branch clock_tap_row$row $quarter_y [lindex $row_y $row] $quarter]
  }
}

# SINKS ON THE TAPS
# The partition pins of a row hang on its tap directly. The spine's registers and clock gates all hang
# on one spine buffer at the centre tap, below which the tree builder works. They then share the trunk
# and the spine's delay chain, so paths between spine registers, and port paths, which count from a
# spine register, lose less to the derates than on the four row taps.
set spine_net [trunk_buffer clock_trunk_spine $centre_x [expr {$centre_y - 2 * $dbu}] $centre_net]
set spine_buffer [$block findInst clock_trunk_spine]
foreach iterm $sinks {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
    $iterm connect $spine_net
  }
}
dict for {row iterms} $partition_pins {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect [lindex $tap_nets $row]
  }
}
detailed_placement
foreach cell $trunk_cells {
  $cell setPlacementStatus FIRM
}
puts [format "Clock tree: trunk of %d buffers, taps at %s um" [llength $trunk_cells] \
  [join [lmap y $row_y { format %.1f [expr {double($y) / $dbu}] }] " "]]

# CLOCK TREE
# The trees behind the spine's clock gates are built first, so that the tree below the spine buffer
# can allow for them when it is balanced. The hclk tree is built with the second call.
set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tree_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
clock_tree_synthesis -clk_nets $gate_nets -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_R -no_inverters \
  -max_skew 30 -max_slew 80 -sink_clustering_size 40
set tree_nets [list [$spine_net getName] [[[$block findBTerm hclk] getNet] getName]]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_R -no_inverters \
  -max_skew 30 -max_slew 80 -sink_clustering_size 40
set_propagated_clock [all_clocks]

# TRUNK WIRES
# The trunk nets of up to 150 um get twice the width and spacing on M4 to M7, which halves the
# resistance of their wire.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach cell $trunk_cells {
  assign_ndr -ndr clock_trunk -net [[[$cell findITerm Y] getNet] getName]
}

# LATENCIES
# A latency is midway between early and late, as the port budgets count it. A partition's registers are
# reckoned at its pin's latency plus the middle of the insertion range in its view of that corner, read
# at the slew at the pin.
proc pin_latency {pin {scene slow}} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc interpolate {index values at} {
  if {$at <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$at <= [lindex $index $i] || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set x1 [lindex $index $i]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
    }
  }
}

foreach corner $corners {
  set view_file [open $channel_views/dint_channel_$corner.lib]
  dict set view_texts $corner [read $view_file]
  close $view_file
}
proc view_insertion {scene side slew} {
  set text [dict get $::view_texts $scene]
  if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\[^v\]*values\\(\"(\[^\"\]+)\"" \
      $text -> template values]} {
    return 0.0
  }
  if {$template eq "scalar"} {
    return $values
  }
  regexp "lu_table_template\\($template\\).*?index_1\\(\"(\[^\"\]+)\"" $text -> index
  return [interpolate [split $index ,] [split $values ,] $slew]
}

proc partition_latency {iterm {scene slow}} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set slew [get_property $pin slew_max]
  set inside [expr {([view_insertion $scene min $slew] + [view_insertion $scene max $slew]) / 2}]
  return [list [pin_latency $pin $scene] $inside]
}

# Register clock pins below a clock net, through buffers and clock gates; every count-th one.
proc tree_registers {net {count 1}} {
  set found {}
  set pending [list $net]
  set seen 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[incr seen] % $count == 0} {
        lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# BALANCE WITH THE PARTITIONS
# The spine registers and the registers inside every row of partitions are brought to one time, the
# latest of them all before balancing. The time is the mean of the slow and the fast corner, as the
# delay chains scale more from corner to corner than the partitions' trees: the spine then comes as
# much after the partitions at the slow corner as before them at the fast one, which halves the hold
# padding on the paths into the partitions. Delay buffers go ahead of the spine buffer, or ahead of a row's
# partition pins, as with views of a partition whose clock is still ideal. Times are taken on global
# routes, since estimates from the placement put the trunk 40 ps early against the spine, and the
# mean of every fourth spine register is measured. A round adds no more buffers of 25 ps than fit in
# the gap, as the chains load each other, so each approaches its length from one side. The partition
# side uses strong buffers, as a partition pin of such a view carries the whole ungated clock net
# inside. Each chain stands in a column of rows beside its tap, the spine's west of the centre line.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set column_offset [expr {5 * $dbu}]
set delay_cells {}
set delay_names 0
proc delay_buffer {prefix master input loads x y} {
  global block delay_cells delay_names
  set name $prefix[incr delay_names]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  lappend delay_cells $buffer
  return $buffer
}

proc remove_delay {buffer} {
  global delay_cells
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  set delay_cells [lsearch -all -inline -not -exact $delay_cells $buffer]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc chain_time {chain} {
  global partition_pins spine_buffer
  set times {}
  foreach scene {slow fast} {
    if {[dict get $chain side] eq "spine"} {
      lappend times [mean [lmap pin [tree_registers [[$spine_buffer findITerm Y] getNet] 4] { pin_latency $pin $scene }]]
    } else {
      set iterms [dict get $partition_pins [dict get $chain row]]
      lappend times [mean [lmap iterm $iterms { tcl::mathop::+ {*}[partition_latency $iterm $scene] }]]
    }
  }
  return [mean $times]
}

# One chain ahead of the spine buffer, and one ahead of the partition pins of each row.
set chains [list [dict create side spine row "" x [expr {$centre_x - $column_offset}] y $centre_y \
  net $centre_net master BUFx2_ASAP7_75t_R]]
foreach row [lsort -integer [dict keys $partition_pins]] net $tap_nets y $row_y {
  lappend chains [dict create side partition row $row x [expr {$centre_x + $column_offset}] y $y \
    net $net master BUFx16f_ASAP7_75t_R]
}
global_route -allow_congestion
estimate_parasitics -global_routing
set target 0.0
foreach chain $chains {
  set target [expr {max($target, [chain_time $chain])}]
}
puts [format "Clock tree: spine and partition registers balanced at %.1f ps" $target]

set step 25.0
for {set round 1} {$round <= 10} {incr round} {
  # The whole tree moves by up to 25 ps with each new global route. The chains are therefore balanced
  # against the latest chain without delay buffers, which can come no earlier, on the same estimate, and
  # after the first round only a gap of a whole buffer is acted on, as smaller ones are within that noise.
  set times {}
  set latest {}
  foreach chain $chains {
    set time [chain_time $chain]
    lappend times $time
    if {![dict exists $chain cells] || ![llength [dict get $chain cells]]} {
      lappend latest $time
    }
  }
  if {[llength $latest]} {
    set target [tcl::mathfunc::max {*}$latest]
  }
  set changed 0
  set updated {}
  foreach chain $chains time $times {
    set cells [expr {[dict exists $chain cells] ? [dict get $chain cells] : {}}]
    set gap [expr {$target - $time}]
    set count [expr {int(abs($gap) / $step)}]
    if {$count == 0 && abs($gap) > $step / 2 && $round == 1} {
      set count 1
    }
    puts [format "Clock tree: round %d, %s registers%s %.1f ps before the target, %d delay buffers" \
      $round [dict get $chain side] [expr {[dict get $chain row] eq "" ? "" : " of row [dict get $chain row]"}] \
      $gap [llength $cells]]
    for {} {$count > 0} {incr count -1} {
      if {$gap < 0} {
        if {![llength $cells]} {
          break
        }
        remove_delay [lindex $cells end]
        set cells [lrange $cells 0 end-1]
      } else {
        if {[dict get $chain side] eq "spine"} {
          set loads [list [$spine_buffer findITerm A]]
        } else {
          set loads [dict get $partition_pins [dict get $chain row]]
        }
        lappend cells [delay_buffer "[[dict get $chain net] getName]_[dict get $chain side]_delay" [dict get $chain master] \
          [[lindex $loads 0] getNet] $loads [dict get $chain x] [expr {[dict get $chain y] + [llength $cells] * $row_height}]]
      }
      incr changed
    }
    dict set chain cells $cells
    lappend updated $chain
  }
  set chains $updated
  if {!$changed} {
    break
  }
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
foreach cell [concat $trunk_cells $delay_cells] {
  $cell setPlacementStatus FIRM
  set_dont_touch [get_cells [$cell getName]]
}

# TREE FIGURES
proc tree_figures {label scene} {
  global partition_pins block
  set pins {}
  set inner {}
  dict for {row iterms} $partition_pins {
    foreach iterm $iterms {
      lassign [partition_latency $iterm $scene] time inside
      lappend pins $time
      lappend inner [expr {$time + $inside}]
      puts [format "Clock tree: %s, %s corner, %s pin %.1f ps, its registers about %.1f ps" \
        $label $scene [[$iterm getInst] getName] $time [expr {$time + $inside}]]
    }
  }
  set spine {}
  set fabric {}
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set time [pin_latency $pin $scene]
    if {$time eq ""} {
      continue
    }
    if {[get_name [lindex [get_property $pin clocks] 0]] eq "core_clk"} {
      lappend spine $time
    } else {
      lappend fabric $time
    }
  }
  set core [concat $spine $inner]
  puts [format "Clock tree: %s, %s corner: partition pins %.1f to %.1f ps, partition registers about %.1f to %.1f ps, spine registers %.1f to %.1f ps (mean %.1f), hclk registers %.1f to %.1f ps" \
    $label $scene [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
    [tcl::mathfunc::min {*}$inner] [tcl::mathfunc::max {*}$inner] \
    [tcl::mathfunc::min {*}$spine] [tcl::mathfunc::max {*}$spine] [mean $spine] \
    [tcl::mathfunc::min {*}$fabric] [tcl::mathfunc::max {*}$fabric]]
  puts [format "Clock tree: %s, %s corner, spread of spine registers and partition register means %.1f ps" \
    $label $scene [expr {[tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$core]}]]
}

# Figures on global routes, which come within about 30 ps of the extracted tree.
tree_figures "built" slow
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
# Both corners are loaded, so the fast corner sets most of the padding. The margin covers the few
# picoseconds by which flat timing reads hold across the partition edge worse than the views do.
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
detailed_placement
check_placement

# REPORTS
# On global routes, as the figures before repair.
global_route -allow_congestion
estimate_parasitics -global_routing
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "Clock tree: %d hold cells, %.1f um2, %.2f%% of the top's cell area" $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
tree_figures "repaired" slow
tree_figures "repaired" fast
report_clock_latency -include_internal_latency -scenes slow -digits 1
report_clock_skew -include_internal_latency -scenes slow -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area
foreach scene {slow fast} {
  puts [format "Clock tree: %s corner, on global routes, setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
puts [format "Clock tree: %d s" [expr {[clock seconds] - $start}]]

# RESULT
write_db $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def
