# DESIGN
source [file dirname [info script]]/libraries.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $channel_views/dint_channel.lef

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)

# PARTITION SIZE
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster dint_channel]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]

# Partition corners snap to 0.432 um across (eight sites, nine M5 tracks) and 2.16 um up (eight rows, 45 M4
# tracks), so that rows, taps and the pins of both orientations stay on the top's grid.
proc snap {value step} {
  expr {round($value / $step) * $step}
}
proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}
set x_step 0.432
set y_step 2.16

# DIE
set outer_margin 10.0
set spine_width 70.0
set channel_width 10.0
set south_band 40.0
set north_band 40.0

set west_x [snap $outer_margin $x_step]
set spine_west [expr {$west_x + $partition_width}]
set east_x [snap [expr {$spine_west + $spine_width}] $x_step]
set spine_east $east_x
set die_width [snap [expr {$east_x + $partition_width + $outer_margin}] $x_step]

# Rows of partitions snap down, so the channels between them stay at 10 um or less.
set row_y [list [snap $south_band $y_step]]
for {set row 1} {$row < 4} {incr row} {
  set below [lindex $row_y end]
  lappend row_y [snap_down [expr {$below + $partition_height + $channel_width}] $y_step]
}
set partitions_top [expr {[lindex $row_y end] + $partition_height}]
set die_height [snap [expr {$partitions_top + $north_band}] $y_step]

set core_margin_x 1.08
set core_margin_y 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
# Channel c sits in row c/2, even channels west in R0 and odd ones east in MY, so every inner edge faces the spine.
set partition_instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dint_channel"} continue
  if {![regexp {gen_channel\\?\[(\d+)\\?\]\.u_channel} [$inst getName] -> channel]} {
    error "partition [$inst getName] has no channel index"
  }
  set row [expr {$channel / 2}]
  set west [expr {$channel % 2 == 0}]
  set x [expr {$west ? $west_x : $east_x}]
  set y [lindex $row_y $row]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$west ? "R0" : "MY"}] -exact
  $inst setPlacementStatus FIRM
  lappend partition_instances $channel $inst
}
if {[llength $partition_instances] != 16} {
  error "expected 8 partitions, found [expr {[llength $partition_instances] / 2}]"
}

# KEEP-OUTS
# Each column of partitions, with its channels, is closed to cells, and the channels stay plain. The outer
# strips keep short rows beside each partition, where the port buffers of the demapper and partition scan
# ports stand and where repair can pad those inputs for hold. Rows stop 1.08 um short of a partition, which
# keeps its pins free for the top's wires.
set column_bottom [lindex $row_y 0]
set east_strip_x [expr {$east_x + $partition_width}]
create_blockage -region [list [expr {$west_x - 0.5}] $column_bottom $spine_west $partitions_top]
create_blockage -region [list $spine_east $column_bottom [expr {$east_strip_x + 0.5}] $partitions_top]
set halo_x 1.08
set halo_y 0.54
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Rows beside the columns keep their spine part, and their strip parts where they lie beside a partition,
# so no tap lands in a closed area.
set keep_west [expr {round(($spine_west + $halo_x) * $dbu)}]
set keep_east [expr {round(($spine_east - $halo_x) * $dbu)}]
set strip_west_end [expr {round(($west_x - $halo_x) * $dbu)}]
set strip_east_start [expr {round(($east_strip_x + $halo_x) * $dbu)}]
set closed_bottom [expr {round($column_bottom * $dbu)}]
set closed_top [expr {round($partitions_top * $dbu)}]
proc beside_partition {y_min y_max} {
  global row_y partition_height halo_y dbu
  foreach y $row_y {
    if {$y_min >= round(($y + $halo_y) * $dbu) && $y_max <= round(($y + $partition_height - $halo_y) * $dbu)} {
      return 1
    }
  }
  return 0
}
set strip_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $closed_bottom || [$box yMin] >= $closed_top} continue
  if {[$box xMin] >= $keep_west && [$box xMax] <= $keep_east} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set spans [list [list $keep_west $keep_east spine]]
  if {[beside_partition [$box yMin] [$box yMax]]} {
    lappend spans [list [$box xMin] $strip_west_end west] [list $strip_east_start [$box xMax] east]
  }
  odb::dbRow_destroy $row
  foreach span $spans {
    lassign $span from to part
    set first [expr {max([$box xMin], $from)}]
    set first [expr {[$box xMin] + (($first - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    set sites [expr {(min([$box xMax], $to) - $first) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$part $site $first $y $orient HORIZONTAL $sites $site_width
      if {$part ne "spine"} {
        incr strip_rows
      }
    }
  }
}

# TAPS
# A strip row that the tap placer leaves without a tap, as at a partition's corners, gets one at its
# outer end.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -halo_width_x $halo_x -halo_width_y $halo_y
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict set tapped $y,[expr {$x < $keep_west ? "west" : ($x > $keep_east ? "east" : "spine")}] 1
  }
}
set added_taps 0
foreach row [$block getRows] {
  if {![regexp {_(west|east)$} [$row getName] -> part]} continue
  set box [$row getBBox]
  if {[dict exists $tapped [$box yMin],$part]} continue
  set tap [odb::dbInst_create $block $tap_master TAP_strip_[incr added_taps]]
  set x [expr {$part eq "west" ? [$box xMin] : [$box xMax] - [$tap_master getWidth]}]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus FIRM
}
puts "Floorplan: $strip_rows rows in the outer strips, $added_taps of them tapped by script"

# DEMAPPER AND PARTITION SCAN PINS
# Each bit goes on the die edge beside the partition pin that it feeds, at the same height, so its wire is one
# straight M4 run across the outer strip.
set pin_reach 0.042
set outer_ports {dm_valid 1 dm_header 1 dm_count 4 dm_data 84 dm_ready 1 scan_in 4 scan_out 4}
foreach {channel inst} $partition_instances {
  set edge_x [expr {$channel % 2 == 0 ? $pin_reach : $die_width - $pin_reach}]
  foreach {port width} $outer_ports {
    for {set bit 0} {$bit < $width} {incr bit} {
      set inner_pin [expr {$width == 1 ? $port : "$port\[$bit\]"}]
      set box [[$inst findITerm $inner_pin] getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      place_pin -pin_name "$port\[[expr {$channel * $width + $bit}]\]" -layer M4 -location [list $edge_x $y] -force_to_die_boundary
    }
  }
}

# DECODER PINS
# The data of ports 0 and 1 spread west of the spine and those of ports 2 and 3 east of it, in port order, with
# the control pins of all four ports in the middle. dec_ready thus enters right above the stage B registers
# that it enables.
proc port_bits {port names} {
  set bits {}
  foreach {name width} $names {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend bits "$name\[[expr {$port * $width + $bit}]\]"
    }
  }
  return $bits
}
set control_pins {}
for {set port 0} {$port < 4} {incr port} {
  lappend control_pins {*}[port_bits $port {dec_valid 1 dec_first 1 dec_last 1 dec_ready 1 dec_channel 3 dec_profile 4}]
}
set decoder_pins [concat [port_bits 0 {dec_data 432}] [port_bits 1 {dec_data 432}] $control_pins \
  [port_bits 2 {dec_data 432}] [port_bits 3 {dec_data 432}]]
set pin_step 0.144
set spine_centre [expr {($spine_west + $spine_east) / 2.0}]
set first_x [expr {[snap [expr {$spine_centre - $pin_step * [llength $decoder_pins] / 2.0}] 0.048] + 0.012}]
foreach name $decoder_pins {
  place_pin -pin_name $name -layer M5 -location [list $first_x [expr {$die_height - $pin_reach}]] -force_to_die_boundary
  set first_x [expr {$first_x + $pin_step}]
}

# SOUTH PINS
# The clock enters at the middle of the spine, under the trunk of the tree.
place_pin -pin_name core_clk -layer M5 -location [list [expr {[snap $spine_centre 0.048] + 0.012}] $pin_reach] -force_to_die_boundary
set south_pins {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend south_pins [$term getName]
  }
}
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$spine_west + 2}]-[expr {$spine_east - 2}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# RESULT
write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
puts [format "Floorplan: die %.3f x %.3f um, spine %.3f um, partition %.3f x %.3f um" $die_width $die_height \
  [expr {$spine_east - $spine_west}] $partition_width $partition_height]
puts "Floorplan: partition rows at [lmap y $row_y {format %.2f $y}] um"
