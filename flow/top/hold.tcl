# DESIGN
# The ECO stage repairs hold on its own extraction of the routed top. The sign-off extraction of the same
# layout, which lumps the capacitance of a long net at fewer nodes, gives the clock trunk's long nets more
# delay: 79.5 ps against 57.0 ps on the quarter buffer of the north half at the fast corner, so that a scan
# path between counters of rows 0 and 2 met hold by 14.8 ps here and missed it by 9.0 ps at sign-off. This
# stage reads the sign-off extraction of the ECO stage's layout and pads the hold misses that it shows.
read_db $::env(RESULTS)/eco.odb
set ::env(CORNERS) {slow fast}
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set reports $::env(RESULTS)/reports
set start [clock seconds]

# Scan enable stays free, so that the shift paths into SI are timed beside the functional ones.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

proc report_corners {label} {
  foreach scene {slow fast} {
    puts [format "Hold: %s, %s corner, setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label $scene \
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

# SIGN-OFF PARASITICS
# The sign-off command extracts one set of parasitics for every corner.
set spef $::env(RESULTS)/eco_parasitics/parasitics/FF.spef
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}
report_corners "sign-off parasitics"

# DECODER OUTPUTS
# Sized, skewed and padded against the window dec_flat_share shorter than the SDC's, as in the ECO stage,
# since flat timing counts their budget from a partition register with less common clock path. The
# budget is set back before the last report.
set dec_flat_share 30
set decoder_outputs [get_ports {dec_valid* dec_first* dec_last* dec_channel* dec_profile* dec_data*}]
set decoder_outside [at_mean_arrival core_clk]
set_output_delay {*}$decoder_outside -max [expr {315 + $dec_flat_share}] $decoder_outputs
report_corners "flat share off the decoder outputs"

# The fill gives way to the new cells, and the global routes follow the changes.
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# LATE ENDS
# Repair sized the cells before the sign-off extraction was known: the decoder outputs leave stage B's
# registers through small buffers on long wires, and dec_ready reaches stage B's control copies through
# a few more. On each late end, every cell along the worst path takes the size of its own function and
# threshold voltage that most improves the end's setup without worsening the total negative slack; a
# path stops once its end meets. Hold is padded after this, so a faster path that now misses hold is
# padded too.
proc size_candidates {cell} {
  set name [get_name $cell]
  if {![regexp {^([A-Z0-9]+?)x[0-9]+f?_ASAP7_75t_(SL|R)$} $name -> kind vt] || [string match *DFF* $kind]} {
    return {}
  }
  set found {}
  foreach other [sta::find_equiv_cells $cell] {
    set other_name [get_name $other]
    if {[regexp "^${kind}x\[0-9\]+f?_ASAP7_75t_${vt}\$" $other_name]} {
      lappend found $other_name
    }
  }
  return $found
}

# Ends under the margin are taken, and a size stands only where the hold of the fast corner does not lose.
proc resize_late_ends {margin} {
  global block
  set resized 0
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
    set end [get_property $path endpoint]
    foreach point [get_property $path points] {
      if {[get_property $end slack_max] >= $margin} {
        break
      }
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set name [get_full_name [get_property $pin instance]]
      if {[[$block findInst $name] isDoNotTouch]} {
        continue
      }
      set cell [get_lib_cells -of_objects [get_cells $name]]
      set original [get_name $cell]
      set best $original
      set best_slack [get_property $end slack_max]
      set best_total [sta::total_negative_slack -max -scene slow]
      set hold_total [sta::total_negative_slack -min -scene fast]
      foreach candidate [size_candidates $cell] {
        if {$candidate eq $original} {
          continue
        }
        replace_cell [get_cells $name] $candidate
        set slack [get_property $end slack_max]
        set total [sta::total_negative_slack -max -scene slow]
        if {$slack > $best_slack + 0.5 && $total >= $best_total - 0.5
            && [sta::total_negative_slack -min -scene fast] >= $hold_total - 0.5} {
          set best $candidate
          set best_slack $slack
          set best_total $total
        }
      }
      replace_cell [get_cells $name] $best
      if {$best ne $original} {
        incr resized
      }
    }
  }
  return $resized
}

set resized [resize_late_ends 0.0]
set late [llength [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]]
puts "Hold: $resized cells resized on late ends, $late ends late after"
report_corners "late ends resized"

proc end_hold {pin} {
  return [get_property $pin slack_min]
}

proc end_setup {pin} {
  return [get_property $pin slack_max]
}

# LATE REGISTERS
# A register whose setup lies under skew_setup_margin takes a small clock buffer ahead of its clock
# pin, where the paths that it launches keep skew_launch_margin, its own hold keeps skew_hold_margin,
# and its clock comes no later than the latest register's of the top did before. On the first layout
# with stage B's kept nets, the late ends were stage B's control copies taken from dec_ready, clocked
# about 20 ps ahead of the mean at the slow corner, with 50 ps or more of setup on the paths they
# launch. The setup margin covers the new clock wires, which have no parasitics until the sign-off
# command extracts the layout again: at no margin, ends that read +0.4 ps here read -5.5 ps there.
# The launch margin and the arrival bound cover flat timing, which read the decoder outputs 15 ps
# worse than this stage before the flat share above, and whose core skew grew to 124.2 ps where a skewed
# copy became the latest sink.
set skew_masters {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set skew_setup_margin 10.0
set skew_launch_margin 20.0
set skew_hold_margin 20.0
set latest_clock 0.0
foreach pin [all_registers -clock_pins] {
  if {![[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
    set latest_clock [expr {max($latest_clock, [get_property $pin arrival_max_rise])}]
  }
}
set skewed 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $skew_setup_margin] {
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} {
    continue
  }
  set register [get_property $end instance]
  set clock_pin [get_pins -quiet -of_objects $register -filter "is_register_clock"]
  if {![llength $clock_pin] || [[[$block findInst [get_full_name $register]] getMaster] isBlock]} {
    continue
  }
  set outputs [get_pins -of_objects $register -filter "direction == output"]
  set before [end_setup $end]
  set chosen ""
  foreach master $skew_masters {
    begin_trial
    insert_buffer -buffer_cell $master -load_pins $clock_pin -buffer_name skew -net_name skew_net
    set after [end_setup $end]
    set launched [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
    set hold [end_hold $end]
    set clock [get_property $clock_pin arrival_max_rise]
    end_trial -undo
    if {$launched < $skew_launch_margin || $hold < $skew_hold_margin || $clock > $latest_clock || $after <= $before} {
      continue
    }
    if {$chosen eq "" || $after > [lindex $chosen 1]} {
      set chosen [list $master $after]
    }
    if {$after >= $skew_setup_margin} {
      break
    }
  }
  if {$chosen ne ""} {
    insert_buffer -buffer_cell [lindex $chosen 0] -load_pins $clock_pin -buffer_name skew -net_name skew_net
    incr skewed
  }
}
puts [format "Hold: %d late registers clocked later by a buffer, none after %.1f ps at the slow corner" $skewed $latest_clock]
report_corners "late registers skewed"

# HOLD MISSES
# An end whose hold slack lies under zero at either corner takes a delay cell ahead of its pin, the
# smallest of the candidates that brings it to the margin, or else the one that gains most; its setup
# gives way. An end that meets hold under the margin is padded only where its setup stays met: on this
# layout's first pass, fifteen demapper inputs of 0.7 to 3.6 ps of hold would have lost 16 ps of setup
# each, and four of them their positive setup. The new cell's wires have no parasitics until the sign-off
# command extracts the layout again, which the margin covers. The cell goes between the end and its net,
# so held port buffers and other loads keep their timing.
set hold_margin 4.0
set masters {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin -unique_paths_to_endpoint] {
  lappend ends [get_full_name [get_property $path endpoint]]
}
set ends [lsort -unique $ends]
puts "Hold: [llength $ends] ends under the margin of $hold_margin ps"

set padded 0
set left 0
set unmet 0
set log [open $reports/hold_padding.txt w]
foreach name $ends {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    # An output port: its hold is the last register's, left to the ECO stage.
    puts $log "$name port, left"
    continue
  }
  set before [end_hold $pin]
  set setup_before [end_setup $pin]
  set chosen ""
  foreach master $masters {
    begin_trial
    insert_buffer -buffer_cell $master -load_pins $pin -buffer_name hold -net_name hold_net
    set after [end_hold $pin]
    set setup_after [end_setup $pin]
    end_trial -undo
    if {$before >= 0 && $setup_after < 0} {
      continue
    }
    if {$chosen eq "" || $after > [lindex $chosen 1]} {
      set chosen [list $master $after $setup_after]
    }
    if {$after >= $hold_margin} {
      set chosen [list $master $after $setup_after]
      break
    }
  }
  if {$chosen eq ""} {
    incr left
    puts $log [format "%s left: hold %.1f ps, setup %.1f ps, no candidate keeps setup met" $name $before $setup_before]
    continue
  }
  lassign $chosen master after setup_after
  insert_buffer -buffer_cell $master -load_pins $pin -buffer_name hold -net_name hold_net
  incr padded
  if {$after < 0} {
    incr unmet
  }
  puts $log [format "%s %s hold %.1f -> %.1f ps, setup %.1f -> %.1f ps" $name $master $before $after $setup_before $setup_after]
}
close $log
puts "Hold: $padded delay cells added, $left ends that meet hold left under the margin, $unmet ends still under zero"
report_corners "padded"

# DECODER READY IN FLAT TIMING
# Flat timing counts dec_ready's budget from a partition register, which shares only the trunk's first
# stages with stage B, and at the slow corner it read the hold of these ends about 9 ps worse than this
# stage's frame does: on the top of commit 4f4befc the sign-off run read +8.4 ps at out_part[49] of port
# 1's stage B and flat timing on the sign-off SPEFs -0.2 ps, while the next dec_ready end kept 14.8 ps.
# An end reached from dec_ready whose hold at the slow corner lies under dec_flat_hold takes the delay
# cell that brings it nearest over that bound, where its setup keeps skew_setup_margin.
set dec_flat_hold 13.0
set flat_padded 0
foreach path [find_timing_paths -from [get_ports dec_ready*] -path_delay min -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $dec_flat_hold] {
  set pin [get_property $path endpoint]
  set chosen ""
  foreach master $masters {
    begin_trial
    insert_buffer -buffer_cell $master -load_pins $pin -buffer_name hold -net_name hold_net
    set after [get_property [find_timing_paths -path_delay min -to $pin -scenes slow] slack]
    set setup_after [end_setup $pin]
    end_trial -undo
    if {$setup_after < $skew_setup_margin} {
      continue
    }
    if {$chosen eq "" || ($after >= $dec_flat_hold ? 1 : $after > [lindex $chosen 1])} {
      set chosen [list $master $after]
    }
    if {$after >= $dec_flat_hold} {
      break
    }
  }
  if {$chosen ne ""} {
    insert_buffer -buffer_cell [lindex $chosen 0] -load_pins $pin -buffer_name hold -net_name hold_net
    incr flat_padded
  }
}
puts "Hold: $flat_padded dec_ready ends padded for flat timing at the slow corner"

# A delay cell at an end slows its setup path too, so ends that the padding left under the skew margin
# are sized once more.
set resized [resize_late_ends $skew_setup_margin]
set late [llength [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $skew_setup_margin]]
puts "Hold: $resized cells resized on ends under $skew_setup_margin ps after padding, $late ends under it after"
set_output_delay {*}$decoder_outside -max 315 $decoder_outputs
report_corners "padded and resized"

# ROUTE THE CHANGES
detailed_placement
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/hold_drc.rpt
puts "Hold: [finish_route] router violations left after mending"

# FILL
filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_SL}
global_connect
check_placement

# CHECKS
puts "Hold: [count_violations $reports/hold_final_drc.rpt] router violations after fill"
puts "Hold: [check_antennas -report_file $reports/hold_antenna.rpt] antenna violations"
puts "Hold: [check_wiring] wiring faults"

# RESULT
write_db $::env(RESULTS)/hold.odb
write_def $::env(RESULTS)/hold.def
file mkdir $::env(RESULTS)/final
write_db $::env(RESULTS)/final/$::env(DESIGN).odb
write_def $::env(RESULTS)/final/$::env(DESIGN).def
puts [format "Hold: %d s" [expr {[clock seconds] - $start}]]
