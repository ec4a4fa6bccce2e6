# DESIGN
# The hold stage judges the sign-off extraction of the ECO stage's layout, and the cells that it adds or
# sizes are routed after that. On two tops built in a row, sign-off then missed a few dec_ready paths into
# stage B by 11.2 and 4.6 ps, where the hold stage had left them met. This stage reads the sign-off
# extraction of the hold stage's layout and gives the cells on the last late paths their SLVT twin, which
# has the same outline and pins, so that no wire moves and the extraction stays valid.
read_db $::env(RESULTS)/hold.odb
set ::env(CORNERS) {slow fast}
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_thread_count $::env(NUM_CORES)
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(RESULTS)/reports
set start [clock seconds]

# Scan enable stays free, as in the hold stage.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

proc report_corners {label} {
  foreach scene {slow fast} {
    puts [format "Vt: %s, %s corner, setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}

# SIGN-OFF PARASITICS
set spef $::env(RESULTS)/hold_parasitics/parasitics/FF.spef
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}
report_corners "sign-off parasitics"

# LATE PATHS
# Along the worst path of each end under the margin, an RVT cell takes its SLVT twin where that improves
# the end by more than 0.5 ps, adds no hold miss and leaves the worst hold at or above vt_hold_floor.
# Flops, latches, clock gates and held cells keep their masters. The margin covers sign-off's own timing,
# which read the worst of these paths 5.9 ps later than this session on the same parasitics, and the
# twins' pin capacitance.
set vt_margin 15.0
set vt_hold_floor 3.0
set swapped 0
set log [open $reports/vt_swaps.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $vt_margin] {
  set end [get_property $path endpoint]
  foreach point [get_property $path points] {
    if {[get_property $end slack_max] >= $vt_margin} {
      break
    }
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_property $pin instance]]
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]
        || ![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_SL} twin] || [$db findMaster $twin] eq "NULL"} {
      continue
    }
    set before [get_property $end slack_max]
    set hold_worst [sta::worst_slack -min]
    set hold_total [sta::total_negative_slack -min]
    replace_cell [get_cells $name] $twin
    set after [get_property $end slack_max]
    if {$after <= $before + 0.5 || [sta::worst_slack -min] < min($hold_worst, $vt_hold_floor)
        || [sta::total_negative_slack -min] < $hold_total} {
      replace_cell [get_cells $name] $master
      continue
    }
    incr swapped
    puts $log [format "%s %s -> %s, %s %.1f -> %.1f ps" $name $master $twin [get_full_name $end] $before $after]
  }
}
close $log
set late [llength [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0.0]]
puts "Vt: $swapped cells swapped to SLVT, $late ends late after"

# CHECKS
# The swaps move no wire, so the router's check is run, not the router.
detailed_route -check_only -output_drc $reports/vt_drc.rpt
set report [open $reports/vt_drc.rpt]
puts "Vt: [regexp -all -line {^violation type} [read $report]] router violations after fill"
close $report
report_corners "final"

# RESULT
write_db $::env(RESULTS)/vt.odb
write_def $::env(RESULTS)/vt.def
file mkdir $::env(RESULTS)/final
write_db $::env(RESULTS)/final/$::env(DESIGN).odb
write_def $::env(RESULTS)/final/$::env(DESIGN).def
puts [format "Vt: %d s" [expr {[clock seconds] - $start}]]
