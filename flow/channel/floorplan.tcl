# DESIGN
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(SDC)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# MACROS AND LOGIC AREA
# Macros sort by their generate index, so list position k is macro k: bank k / 4, slice k % 4.
set macro_names {}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macro_names [$inst getName]
    } else {
        set logic_area [expr {$logic_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set macro_names [lsort -dictionary $macro_names]
set macro_count [llength $macro_names]
set pair_count [expr {$macro_count / 2}]
set macro_master [[$block findInst [lindex $macro_names 0]] getMaster]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set macro_area [expr {$macro_count * $macro_width * $macro_height}]
puts [format "Floorplan: %d macros of %.2f x %.2f um, %.1f um2 of logic" $macro_count $macro_width $macro_height $logic_area]

# OUTLINE
# The outline is sized once, from the logic area of the first synthesis at full size, for 62% at
# about 1.5:1. The height is taken from the aspect on the grid below, and the width from the area.
# Later netlists are placed in the same outline, and their own utilization is reported below.
set planned_logic_area 5380.0 ;# um2
set utilization 0.62
set aspect 1.5
set site_width 0.054
set grid_step 2.16 ;# common multiple of the row height and the M4 pitch, so macro pins sit on tracks
set planned_area [expr {$planned_logic_area + $macro_area}]
set die_height [expr {round(sqrt($planned_area / $utilization / $aspect) / $grid_step) * $grid_step}]
set die_width [expr {floor($planned_area / $utilization / $die_height / $site_width) * $site_width}]

# PIN CHANNEL WIDTHS
# A pair whose macros hold fewer data bits than the others carries fewer wires through its mouth,
# so its channel takes the narrowest width that keeps taps in its rows. The full pairs share the
# rest of the width, up to 18 um.
proc used_bits {macro} {
    set bits 0
    foreach iterm [$macro getITerms] {
        if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" \
                && [llength [[$iterm getNet] getITerms]] > 1} {
            incr bits
        }
    }
    return $bits
}

set pair_bits {}
for {set pair 0} {$pair < $pair_count} {incr pair} {
    lappend pair_bits [used_bits [$block findInst [lindex $macro_names $pair]]]
}
set full_bits [tcl::mathfunc::max {*}$pair_bits]
set narrow_channel 14.04
set full_pairs [llength [lsearch -all -exact $pair_bits $full_bits]]
set free_width [expr {$die_width - $macro_count * $macro_width - ($pair_count - $full_pairs) * $narrow_channel}]
set full_channel [expr {min(18.0, floor($free_width / $full_pairs / $site_width) * $site_width)}]
set channels [lmap bits $pair_bits { expr {$bits == $full_bits ? $full_channel : $narrow_channel} }]
puts [format "Floorplan: die %.3f x %.3f um (%.2f:1), pin channels %s um for %s data bits, utilization %.1f%% planned, %.1f%% now" \
    $die_width $die_height [expr {$die_width / $die_height}] [join [lmap width $channels { format %.3f $width }] ", "] \
    [join $pair_bits ", "] [expr {100.0 * $planned_area / ($die_width * $die_height)}] \
    [expr {100.0 * ($logic_area + $macro_area) / ($die_width * $die_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# MACRO ROW ALONG THE NORTH EDGE
# Pair p holds slice p of both banks: bank 0 on the west of the channel (MY, pins facing east) and
# bank 1 on the east (R0, pins facing west), so each channel carries one 128-bit slice of both banks.
# Whatever width is left over stays at the east end of the row.
set macro_y [expr {$die_height - $macro_height}]
set channel_xs {}
set west_x 0.0
for {set pair 0} {$pair < $pair_count} {incr pair} {
    set channel [lindex $channels $pair]
    set east_x [expr {$west_x + $macro_width + $channel}]
    place_macro -macro_name [lindex $macro_names $pair] -location [list $west_x $macro_y] -orientation MY -exact
    place_macro -macro_name [lindex $macro_names [expr {$pair + $pair_count}]] -location [list $east_x $macro_y] -orientation R0 -exact
    lappend channel_xs [expr {$west_x + $macro_width}]
    set west_x [expr {$east_x + $macro_width}]
}
foreach name $macro_names {
    [$block findInst $name] setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows stop 1.08 um short of the macros, which leaves the pin edges free for access on M4.
set halo 1.08

# ROOM AT THE PIN CHANNEL MOUTHS
# About 460 wires leave each pin channel through its mouth. Routes that stopped short did so at the
# mouths and just inside them, among the pins of the fenced cells packed at the foot of the channel
# and of the cells right below it. The foot of each channel, 8 um high, and a strip under its mouth,
# 3 um wider than the channel on either side, are kept free of cells. The blockages are soft, since
# the rows there keep their taps and end cells.
set room_inside 8.0
set room_below 5.4
set room_margin 3.0
for {set pair 0} {$pair < $pair_count} {incr pair} {
    set channel_x [lindex $channel_xs $pair]
    set channel [lindex $channels $pair]
    set boxes [list \
        [list [expr {$channel_x - $room_margin}] [expr {$macro_y - $halo - $room_below}] \
            [expr {$channel_x + $channel + $room_margin}] [expr {$macro_y - $halo}]] \
        [list $channel_x $macro_y [expr {$channel_x + $channel}] [expr {$macro_y + $room_inside}]]]
    foreach box $boxes {
        set room [odb::dbBlockage_create $block {*}[lmap value $box { ord::microns_to_dbu $value }]]
        $room setSoft
    }
}

# TAPS
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
    -halo_width_x $halo -halo_width_y $halo

# PINS
# The outer (west) edge takes the demapper port and the scan chains, the inner (east) edge the decoder
# side, configuration, counters, reset, scan enable and the clock. Both use the logic band below the macros.
proc port_names {block patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

set outer [port_names $block {scan_in* scan_out* dm_ready dm_valid dm_header dm_count* dm_data*}]
set inner [port_names $block {cfg_enable cfg_profiles* stat_* core_rst_n scan_en cw_req cw_ready cw_valid cw_first cw_last cw_profile* cw_data*}]

# The clock pin stands at the middle of the inner edge of the band, with two free slots either side.
set middle [expr {[llength $inner] / 2}]
set inner [linsert $inner $middle {} {} core_clk {} {}]

proc place_edge {names x bottom top} {
    set track 0.048
    set offset 0.012
    set step [expr {floor(($top - $bottom) / [llength $names] / $track) * $track}]
    if {$step < 2 * $track} {
        error "[llength $names] pins do not fit between $bottom and $top um"
    }
    set start [expr {$bottom + (($top - $bottom) - $step * ([llength $names] - 1)) / 2}]
    set start [expr {round(($start - $offset) / $track) * $track + $offset}]
    set index 0
    foreach name $names {
        if {$name ne ""} {
            place_pin -pin_name $name -layer M4 -location [list $x [expr {$start + $index * $step}]] -force_to_die_boundary
        }
        incr index
    }
    return $step
}

set band_top [expr {$macro_y - $halo - 1.0}]
set outer_step [place_edge $outer 0 1.0 $band_top]
set inner_step [place_edge $inner $die_width 1.0 $band_top]
puts [format "Floorplan: %d outer pins every %.3f um, %d inner pins every %.3f um" \
    [llength $outer] $outer_step [expr {[llength $inner] - 4}] $inner_step]

# RESULT
report_design_area
write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
