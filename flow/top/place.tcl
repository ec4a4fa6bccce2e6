# DESIGN
read_db $::env(RESULTS)/scan.odb
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_thread_count $::env(NUM_CORES)
set start [clock seconds]

# CELL CHOICE
# Repairs add no cell that synthesis may not use, and the scan flops change size only among their own
# kind. On the top built against the partition of commit 222e295 the worst decoder-ready ends were stage
# B's SDFHx1 output registers, whose setup time at the slow corner, 25.7 ps, is twice that of SDFHx2;
# the later stages keep the same choice.
set_dont_use {*xp*_ASAP7* *x1p*_ASAP7* SDFL* DFFHQx4* DFFLQ* DHL* DLL* ICG*}

# ROUTING LAYERS
# M1 holds only the cells' own shapes, and M8 and M9 belong to the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# DECODER PORT WINDOW
# The decoder ports' budgets count from a reference register some 500 ps down the tree at the slow corner,
# and a port shares no clock path with the register at the other end of its path, so the 5% late and
# early derates take about 50 ps from these paths once the tree is built, which ideal clocks do not show.
# Stage B sits between dec_ready and the decoder outputs. On the top built against the partition of
# commit 222e295, placed with the full windows, stage B's output registers lay 60 um further from the
# north edge than on the top of commit 7063981, and the tree stage read dec_ready into stage B at
# -66.4 ps. Placement and its repair therefore judge these ports with dec_place_share taken off their
# windows; the constraints' budgets are set back before the design is written.
set dec_place_share 50
set decoder_outputs [get_ports {dec_valid* dec_first* dec_last* dec_channel* dec_profile* dec_data*}]
set decoder_outside [at_mean_arrival core_clk]
set_output_delay {*}$decoder_outside -max [expr {315 + $dec_place_share}] $decoder_outputs
set_input_delay {*}$decoder_outside -max [expr {350 + $dec_place_share}] [get_ports dec_ready*]

# GLOBAL PLACEMENT
# Before the tree, the timer clocks a partition's pin early by the insertion that its view gives, as the
# balanced tree will.
global_placement -timing_driven -density 0.6

# SCAN CHAINS
# The spine's four core chains take the scan bits after the partitions' four each, and its hclk chain the
# last bit. No chain crosses clocks, so each flop's clock is traced from its clock pin back through buffers,
# inverters and clock gates to a port.
proc clock_port {net} {
  while {![llength [$net getBTerms]]} {
    set cell ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [$iterm getInst]
      }
    }
    if {$cell eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# A chain runs through upright stripes of equal count, north in one and south in the next, and an even
# count of stripes brings it back to the south edge, where its pins are. The count weighs the steps across
# a stripe, a third of its width each, against the runs along it.
proc stripe_order {flops} {
  set count [llength $flops]
  set by_x [lsort -integer -index 1 $flops]
  set by_y [lsort -integer -index 2 $flops]
  set width [expr {[lindex $by_x [expr {$count * 95 / 100}] 1] - [lindex $by_x [expr {$count * 5 / 100}] 1]}]
  set height [expr {max(1, [lindex $by_y [expr {$count * 95 / 100}] 2] - [lindex $by_y [expr {$count * 5 / 100}] 2])}]
  set stripes [expr {max(2, 2 * round(sqrt($count * $width / (3.0 * $height)) / 2))}]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set part [lrange $by_x [expr {$stripe * $count / $stripes}] [expr {($stripe + 1) * $count / $stripes - 1}]]
    set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lmap entry [lsort -integer $direction -index 2 $part] { lindex $entry 0 }]
  }
  return $order
}

set block [ord::get_db_block]
set domains {core_clk {} hclk {}}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend domains [clock_port [[$inst findITerm CLK] getNet]] [list $inst $x $y]
  }
}
if {[dict size $domains] != 2} {
  error "scan flops on clocks [dict keys $domains], not core_clk and hclk alone"
}

# The core flops are cut by x into four columns of equal count, one chain each, west to east.
set core [lsort -integer -index 1 [dict get $domains core_clk]]
set core_count [llength $core]
set chains {}
for {set column 0} {$column < 4} {incr column} {
  lappend chains [stripe_order [lrange $core [expr {$column * $core_count / 4}] [expr {($column + 1) * $core_count / 4 - 1}]]]
}
lappend chains [stripe_order [dict get $domains hclk]]

# A chain must not end on a synchronizer's first stage. Such a flop moves to the start of its chain, which
# also lies at the south edge.
set channels [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] dint_channel]]
set report [open $::env(RESULTS)/scan_chains.txt w]
set bit [expr {4 * $channels}]
foreach order $chains {
  while {[regexp {^u_[^.]+\.u_sync_[^.]+\.stage_first} [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  set source [[$block findBTerm "scan_in\[$bit\]"] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $source
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set source [$output getNet]
    puts $report "$bit [$flop getName]"
  }

  set port [$block findBTerm "scan_out\[$bit\]"]
  set open_net [$port getNet]
  $port disconnect
  odb::dbNet_destroy $open_net
  $port connect $source
  puts "Scan: chain $bit has [llength $order] flops"
  incr bit
}
close $report

# PORT BUFFERS
# Every port that switches gets a buffer beside its pin: the demapper and partition scan ports in the rows
# of the outer strips, the decoder ports in the north band and the AHB, reset and scan ports in the south
# band. Scan enable is held by case analysis in both modes, so the case is lifted while it is buffered.
# The buffers are held against repair, which may still pad the nets behind them for hold.
unset_case_analysis [get_ports scan_en]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_SL
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_SL
set_case_analysis 0 [get_ports scan_en]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# An input that the command passes by, such as scan enable when scan stitching has joined flops to it,
# gets its buffer here.
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$term getIoType] ne "INPUT" ||
      [$term getName] in $clock_ports} continue
  set iterms [$net getITerms]
  set first [expr {[llength $iterms] ? [[[[lindex $iterms 0] getInst] getMaster] getName] : ""}]
  if {[llength $iterms] > 1 || ([llength $iterms] == 1 && ![string match BUF* $first])} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [get_nets [$net getName]] -buffer_name port_buffer \
      -net_name [$net getName]_buffered
  }
}
set port_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend port_buffers [$inst getName]
  }
}
# A port that synthesis already buffered keeps that buffer.
set unbuffered {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$term getName] in $clock_ports} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    lappend port_buffers [[[lindex $iterms 0] getInst] getName]
  } elseif {[llength $iterms]} {
    lappend unbuffered [$term getName]
  }
}
set port_buffers [lsort -unique $port_buffers]
detailed_placement
set_dont_touch [get_cells $port_buffers]
puts "Placement: [llength $port_buffers] port buffers, ports without one: [expr {[llength $unbuffered] ? [join [lrange $unbuffered 0 9]] : "none"}]"

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
# Repair aims 20 ps past zero, as the partition buses lose about that much from placement to global routes.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20

# DETAILED PLACEMENT
detailed_placement
check_placement
set_output_delay {*}$decoder_outside -max 315 $decoder_outputs
set_input_delay {*}$decoder_outside -max 350 [get_ports dec_ready*]
estimate_parasitics -placement

# REPORTS
# Slow corner, ideal clocks, the constraints' derates and uncertainty.
set reports $::env(RESULTS)/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_setup_ends.rpt
report_failing_paths -format tsv -max_count 200 -file $reports/place_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area
puts [format "Placement: worst slack %.1f ps, total negative slack %.1f ps, %d s" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [expr {[clock seconds] - $start}]]

# RESULT
write_db $::env(RESULTS)/place.odb
write_def $::env(RESULTS)/place.def

# CONGESTION
# A global route of the placed design shows where the buses crowd and what their wires cost; it is not kept.
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_routed_setup.rpt
report_failing_paths -format tsv -max_count 200 -file $reports/place_routed_failing.tsv
puts [format "Placement: on global routes, worst slack %.1f ps, total negative slack %.1f ps, %d s" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [expr {[clock seconds] - $start}]]
