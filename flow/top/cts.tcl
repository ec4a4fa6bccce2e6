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
set_dont_use {*xp*_ASAP7* *x1p*_ASAP7* SDFL* DFFHQx4* DFFLQ* DHL* DLL* ICG*}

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
# The partition pins of a row hang on its tap directly. Each spine register and clock gate hangs on the
# spine branch of the row tap nearest to it, so a spine register shares the trunk with the partitions
# beside it, and the derates of the skew between them fall only below that tap. A branch is built of the
# same kinds of stages as a partition's own clock path, SLVT buffers above the clock gates and leaf
# buffers, so that its delay scales with the partitions' from corner to corner.
set branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set branch_offset [expr {5 * $dbu}]
set branch_nets {}
foreach row [lsort -integer [dict keys $partition_pins]] tap_net $tap_nets y $row_y {
  set branch [odb::dbInst_create $block $branch_master clock_spine_row$row]
  $branch setLocation [expr {$centre_x - $branch_offset - [$branch_master getWidth]}] $y
  $branch setPlacementStatus PLACED
  [$branch findITerm A] connect $tap_net
  set net [odb::dbNet_create $block clock_spine_row${row}_out]
  $net setSigType CLOCK
  [$branch findITerm Y] connect $net
  dict set branch_nets $row $net
  lappend trunk_cells $branch
}
set branch_sinks {}
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  lassign [[$iterm getInst] getLocation] x y
  set nearest 0
  foreach row [dict keys $branch_nets] tap_y $row_y {
    if {abs($y - $tap_y) < abs($y - [lindex $row_y $nearest])} {
      set nearest $row
    }
  }
  $iterm disconnect
  $iterm connect [dict get $branch_nets $nearest]
  dict incr branch_sinks $nearest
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
puts [format "Clock tree: trunk of %d buffers, taps at %s um, spine sinks by row %s" [llength $trunk_cells] \
  [join [lmap y $row_y { format %.1f [expr {double($y) / $dbu}] }] " "] [join [dict values $branch_sinks] " "]]

# CLOCK TREE
# The trees behind the spine's clock gates are built first, of the partitions' leaf buffers, so that the
# branch trees above them, of SLVT buffers, can allow for them. The hclk tree is built last.
set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set leaf_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set branch_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets $gate_nets -buf_list $leaf_buffers -root_buf BUFx16f_ASAP7_75t_R -no_inverters \
  -max_skew 30 -max_slew 80 -sink_clustering_size 24
clock_tree_synthesis -clk_nets [lmap net [dict values $branch_nets] { $net getName }] -buf_list $branch_buffers \
  -root_buf BUFx16f_ASAP7_75t_SL -no_inverters -max_skew 30 -max_slew 80 -sink_clustering_size 24
clock_tree_synthesis -clk_nets [[[$block findBTerm hclk] getNet] getName] -buf_list $leaf_buffers \
  -root_buf BUFx16f_ASAP7_75t_R -no_inverters -max_skew 30 -max_slew 80 -sink_clustering_size 40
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
# The spine branch of each row is brought to the mean arrival at the registers of that row's partitions,
# at both corners. A branch that comes early gets another SLVT stage between the tap and its root, as a
# partition's trunk has; then its root takes the SLVT size that leaves the least gap summed over both
# corners. Times are taken on global routes, since estimates from the placement put the trunk 40 ps early,
# and the mean of every fourth register of the branch is measured.
proc branch_times {row} {
  global partition_pins branch_nets
  set times {}
  foreach scene {slow fast} {
    set spine [mean [lmap pin [tree_registers [dict get $branch_nets $row] 4] { pin_latency $pin $scene }]]
    set partitions [mean [lmap iterm [dict get $partition_pins $row] { tcl::mathop::+ {*}[partition_latency $iterm $scene] }]]
    lappend times $spine $partitions
  }
  return $times
}

proc branch_gap {row} {
  lassign [branch_times $row] spine_slow partitions_slow spine_fast partitions_fast
  list [expr {$partitions_slow - $spine_slow}] [expr {$partitions_fast - $spine_fast}]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_masters [lmap name {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} { [ord::get_db] findMaster $name }]
set root_masters [lsearch -all -inline -not -exact $root_masters NULL]
set stage_cells {}
global_route -allow_congestion
estimate_parasitics -global_routing

# The north half of the trunk carries more of the spine than the south half, so the last buffers of the
# two quarter branches take the SLVT sizes that bring the partitions of both halves closest together,
# summed over both corners, before the spine branches are balanced against them.
proc half_gap {} {
  global partition_pins
  set gap 0.0
  foreach scene {slow fast} {
    set halves {}
    foreach rows {{0 1} {2 3}} {
      set times {}
      foreach row $rows {
        foreach iterm [dict get $partition_pins $row] {
          lappend times [tcl::mathop::+ {*}[partition_latency $iterm $scene]]
        }
      }
      lappend halves [mean $times]
    }
    set gap [expr {$gap + abs([lindex $halves 0] - [lindex $halves 1])}]
  }
  return $gap
}
set quarters [list [$block findInst clock_trunk_quarter0] [$block findInst clock_trunk_quarter1]]
proc balance_halves {} {
  global quarters root_masters
  set best [list [lmap quarter $quarters { $quarter getMaster }] [half_gap]]
  puts [format "Clock tree: partitions of the two trunk halves %.1f ps apart over both corners" [lindex $best 1]]
  foreach south [lrange $root_masters 0 5] {
    foreach north [lrange $root_masters 0 5] {
      [lindex $quarters 0] swapMaster $south
      [lindex $quarters 1] swapMaster $north
      set gap [half_gap]
      if {$gap < [lindex $best 1]} {
        set best [list [list $south $north] $gap]
      }
    }
  }
  foreach quarter $quarters master [lindex $best 0] {
    $quarter swapMaster $master
  }
  puts [format "Clock tree: quarter buffers %s, partitions of the two halves %.1f ps apart over both corners" \
    [join [lmap master [lindex $best 0] { $master getName }] " and "] [lindex $best 1]]
}
balance_halves
detailed_placement
global_route -allow_congestion
estimate_parasitics -global_routing
for {set round 1} {$round <= 10} {incr round} {
  set changed 0
  foreach row [lsort -integer [dict keys $branch_nets]] {
    lassign [branch_gap $row] gap_slow gap_fast
    set root [$block findInst clock_spine_row$row]
    puts [format "Clock tree: round %d, spine branch of row %d %.1f ps early at the slow corner and %.1f ps at the fast one, root %s" \
      $round $row $gap_slow $gap_fast [[$root getMaster] getName]]
    if {$gap_slow + $gap_fast < 30.0} {
      continue
    }
    # A stage adds about 16 ps at the slow corner and 11 ps at the fast one; a wide gap takes several.
    for {set count [expr {max(1, int(($gap_slow + $gap_fast) / 40.0))}]} {$count > 0} {incr count -1} {
      set input [[$root findITerm A] getNet]
      set name clock_spine_row${row}_stage[llength [lsearch -all -glob [lmap cell $stage_cells { $cell getName }] clock_spine_row${row}_*]]
      set stage [odb::dbInst_create $block $branch_master $name]
      lassign [$root getLocation] x y
      $stage setLocation $x [expr {$y + $row_height}]
      $stage setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_out]
      $output setSigType CLOCK
      [$root findITerm A] disconnect
      [$root findITerm A] connect $output
      [$stage findITerm A] connect $input
      [$stage findITerm Y] connect $output
      lappend stage_cells $stage
      lappend trunk_cells $stage
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
foreach row [lsort -integer [dict keys $branch_nets]] {
  set root [$block findInst clock_spine_row$row]
  set best ""
  foreach master $root_masters {
    $root swapMaster $master
    lassign [branch_gap $row] gap_slow gap_fast
    set cost [expr {abs($gap_slow) + abs($gap_fast)}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $master $cost]
    }
  }
  $root swapMaster [lindex $best 0]
  lassign [branch_gap $row] gap_slow gap_fast
  puts [format "Clock tree: spine branch of row %d, root %s, %.1f ps early at the slow corner and %.1f ps at the fast one" \
    $row [[lindex $best 0] getName] $gap_slow $gap_fast]
}
# The stages and the new routes move the halves apart again, so they are balanced once more; a spine
# branch hangs on its row's tap and moves with its partitions.
detailed_placement
global_route -allow_congestion
estimate_parasitics -global_routing
balance_halves
foreach cell $trunk_cells {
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
  foreach row [lsort -integer [dict keys $::branch_nets]] {
    set spine [lmap pin [tree_registers [dict get $::branch_nets $row]] { pin_latency $pin $scene }]
    set partitions [lmap iterm [dict get $partition_pins $row] { tcl::mathop::+ {*}[partition_latency $iterm $scene] }]
    puts [format "Clock tree: %s, %s corner, row %d: spine registers %.1f to %.1f ps (mean %.1f), partition registers about %.1f" \
      $label $scene $row [tcl::mathfunc::min {*}$spine] [tcl::mathfunc::max {*}$spine] [mean $spine] [mean $partitions]]
  }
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
