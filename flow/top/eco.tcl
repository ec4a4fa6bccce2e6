# DESIGN
read_db $::env(RESULTS)/route.odb
set ::env(CORNERS) {slow fast}
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set reports $::env(RESULTS)/reports
set rules $platform/rcx_patterns.rules
set start [clock seconds]

set_dont_use {*xp*_ASAP7* *x1p*_ASAP7* SDFL* DFFHQx4* DFFLQ* DHL* DLL* ICG*}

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
set_routing_layers -signal M2-M7 -clock M4-M7
remove_fillers
extract_parasitics -ext_model_file $rules -for_timing
report_corners "routed"

# LATE PATHS
# The setup repair here sizes no cells. A stage of its own that sized the cells along the worst paths
# made 242 changes on this build, with 874 late ends from dec_ready, and their incremental route moved
# the trunk to a row of partitions: that tap's delay doubled at the fast corner and the demapper inputs
# missed hold by 36 ps. Setup is left to the repair rounds below.
global_route -start_incremental

# DEMAPPER INPUT PADDING
# The tree and route stages pad the demapper inputs on estimates, and on the routed top those chains keep
# far more hold than the fast corner asks for: on the build of commit 7063981 every registered demapper
# input met hold at the fast corner by 24 ps or more, with up to four delay cells that cost it 126 ps of
# setup at the slow corner. That time is the top's share of the partition's outer budget, which make
# check-budgets holds to the budget. On each chain of delay cells between a port buffer and the partition
# pin, the cells nearest the pin are taken out as long as the chain's hold at the fast corner, less
# demapper_cell_delay for each cell taken, stays above demapper_hold_margin; these cells take 11 to 16 ps
# there. The typical corner read the hold of every such pin 1.6 ps or more above the fast one in that
# build's sign-off.
set demapper_hold_margin 12.0
set demapper_cell_delay 14.0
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
set removed {}
set upstream {}
foreach port [get_ports {dm_valid* dm_header* dm_count* dm_data*}] {
  foreach chain [hold_chains [[$block findBTerm [get_full_name $port]] getNet]] {
    set hold [get_property [get_pins [[lindex $chain 0] getName]/A] slack_min]
    set count [expr {min([llength $chain], int(($hold - $demapper_hold_margin) / $demapper_cell_delay))}]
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
}
# remove_buffers with no names would take out every buffer.
if {[llength $removed]} {
  remove_buffers {*}$removed
  foreach name [lsort -unique $upstream] {
    if {[$block findInst $name] eq "NULL"} continue
    set wire [[[[$block findInst $name] findITerm Y] getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "ECO: [llength $removed] delay cells taken off the demapper inputs"
report_corners "demapper padding trimmed"

# DECODER READY BRANCHES
# dec_ready reaches about thirty registers and clock gates of its port through shared logic, and each
# of them has little more time between its hold and setup checks at the slow corner than the 5% derates
# leave, since the registers sit some 770 ps down the tree. A delay cell is therefore put on the one
# branch of a path that misses hold, at the input along it that gains most over the whole cone, counting
# the misses of setup and of hold alike. The lower threshold buffer comes first, being the finer step.
# Each branch is padded to a hold margin of 8 ps. Padded to zero on the estimate here, before detailed
# routing, these paths met hold by 1.8 ps at the fast corner in the flow's last extraction, and sign-off
# read -1.5 ps. The held port buffers take no delay cell ahead of them.
set ready_hold_margin 8.0
proc cone_endpoints {ports} {
  global block
  set nets [lmap port $ports { [$block findBTerm $port] getNet }]
  set seen {}
  set ends {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock]} {
        continue
      }
      if {[$master isSequential] || [string match ICG* [$master getName]]} {
        lappend ends [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $ends]
}

proc cone_misses {ends margin} {
  set total 0.0
  foreach pin $ends {
    set total [expr {$total + min(0.0, [get_property $pin slack_min] - $margin) + min(0.0, [get_property $pin slack_max])}]
  }
  return $total
}

proc hold_path_inputs {pin} {
  with_output_to_variable text { report_checks -to $pin -path_delay min -fields {input_pin} -format full }
  set inputs {}
  foreach line [split $text \n] {
    if {[regexp {^\s*-?[\d.]+\s+-?[\d.]+\s+[v^]\s+(\S+) \(} $line -> name]} {
      set found [get_pins -quiet $name]
      if {[llength $found] && [get_property $found direction] eq "input" &&
          ![[$::block findInst [get_full_name [get_property $found instance]]] isDoNotTouch]} {
        lappend inputs $found
      }
    }
  }
  return $inputs
}

proc pad_branches {ports masters margin} {
  set ends [cone_endpoints $ports]
  set added 0
  for {set round 1} {$round <= 6} {incr round} {
    set changed 0
    foreach pin $ends {
      if {[get_property $pin slack_min] >= $margin} {
        continue
      }
      set best ""
      set best_misses [cone_misses $ends $margin]
      foreach input [hold_path_inputs $pin] {
        foreach master $masters {
          begin_trial
          insert_buffer -buffer_cell $master -load_pins $input -buffer_name hold -net_name hold_net
          set misses [cone_misses $ends $margin]
          end_trial -undo
          if {$misses > $best_misses + 0.5} {
            set best_misses $misses
            set best [list $input $master]
          }
        }
      }
      if {$best ne ""} {
        lassign $best input master
        insert_buffer -buffer_cell $master -load_pins $input -buffer_name hold -net_name hold_net
        incr changed
      }
    }
    incr added $changed
    if {!$changed} {
      break
    }
  }
  return $added
}

set ready_ports [lmap port [get_ports dec_ready*] { get_full_name $port }]
puts "ECO: [pad_branches $ready_ports {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R} $ready_hold_margin] delay cells on dec_ready branches"
report_corners "padded"

# ROUTE THE CHANGES
detailed_placement
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_drc.rpt

# REPAIR ON EXTRACTED WIRES
# Rounds of hold and electrical repair, each routed and extracted again; a round that makes things worse
# is undone. The hold of dec_ready stays with its branches, and that of the demapper inputs with their
# trimmed chains: the rounds also pad ends that meet hold narrowly, and in a trial of this stage on the
# routed top of commit 7063981 they put back 440 of the 486 delay cells that the trim had taken off.
# The hold stage pads any demapper input that misses on the sign-off extraction. So it does for the
# partitions' scan outputs: on the top built against the partition of commit 222e295 the rounds put
# three delay cells, 111 ps at the slow corner, behind scan_out[2] of partition 1 alone, which kept
# 66.6 ps of hold at the fast corner where the other partitions' kept 26 ps, and make check-budgets
# read the top's share of that output 63.7 ps over the partition's budget. The partition scan inputs
# are padded in the rows of the outer strips, behind their port buffers. The setup margin covers
# the sign-off command's extraction, which read the dec_ready paths into stage B 13.5 ps worse than this
# stage's own, where they had met setup with nothing to spare.
# The decoder outputs are repaired against a window dec_flat_share shorter than the SDC's 315 ps. Their
# budget counts from the register nearest the mean clock arrival. Here that is a spine register, which
# shares the trunk and a row's spine branch with stage B; in flat timing it is a partition register,
# which shares only the trunk's first stages, so the derates of the rest count against the path. On the
# top built against the partition of commit 9773119 flat timing read dec_data[889] -21.0 ps against a
# reference register of partition 2 with 15.9 ps of common path credit, where this stage's reference, a
# stage A register in row 2, had 45.0 ps. The hold stage judges these outputs with the same share.
# The budget is set back afterwards, so the checks below read the SDC's.
set dec_flat_share 30
set decoder_outputs [get_ports {dec_valid* dec_first* dec_last* dec_channel* dec_profile* dec_data*}]
set decoder_outside [at_mean_arrival core_clk]
set_output_delay {*}$decoder_outside -max [expr {315 + $dec_flat_share}] $decoder_outputs
set partition_scan_outputs [get_pins -of_objects [get_cells -filter "ref_name == dint_channel" *] -filter "direction == output && name =~ scan_out*"]
set_false_path -hold -from [get_ports {dec_ready* dm_valid* dm_header* dm_count* dm_data*}]
set_false_path -hold -through $partition_scan_outputs
repair_routed_timing -rounds 4 -setup_margin 15 -hold_margin 5 -extract_args [list -ext_model_file $rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
unset_path_exceptions -hold -from [get_ports {dec_ready* dm_valid* dm_header* dm_count* dm_data*}]
unset_path_exceptions -hold -through $partition_scan_outputs
report_corners "repaired with the flat share off the decoder outputs"
set_output_delay {*}$decoder_outside -max 315 $decoder_outputs
extract_parasitics -ext_model_file $rules -for_timing
report_corners "repaired"

# LAST ROUTER VIOLATIONS
puts "ECO: [finish_route] router violations left after mending"

# FILL
filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_SL}
global_connect
check_placement

# CHECKS
puts "ECO: [count_violations $reports/final_drc.rpt] router violations after fill"
puts "ECO: [check_antennas -report_file $reports/antenna_final.rpt] antenna violations"
puts "ECO: [check_wiring] wiring faults"

# RESULT
# The databases are written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS)/eco.odb
write_def $::env(RESULTS)/eco.def
file mkdir $::env(RESULTS)/final
write_db $::env(RESULTS)/final/$::env(DESIGN).odb
write_def $::env(RESULTS)/final/$::env(DESIGN).def

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rules -for_timing
report_corners "final"
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/final_hold.rpt
report_checks -path_delay min -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/final_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

# HOLD CELLS
# Repair names the buffers that it adds for hold hold<N>, and so do the branches above.
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "ECO: %d hold cells, %.1f um2, %.2f%% of the top's cell area" $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
report_design_area
puts [format "ECO: %d s" [expr {[clock seconds] - $start}]]
