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
# The width is the macro row: facing pairs with a pin channel between their pin edges and backs abutted.
# The outline is sized once, from the logic area of the first synthesis at full size, for 1.5:1 at 62%:
# the channel (14 to 18 um) sets the width and the height sets the utilization. Later netlists are
# placed in the same outline, and their own utilization is reported below.
set planned_logic_area 5600.0 ;# um2
# 60% rather than the plan's 62%: at 62% the pin channel mouths did not route on M1 to M5.
set utilization 0.60
set aspect 1.5
set site_width 0.054
set grid_step 2.16 ;# common multiple of the row height and the M4 pitch, so macro pins sit on tracks
set planned_area [expr {$planned_logic_area + $macro_area}]
set ideal_width [expr {sqrt($aspect * $planned_area / $utilization)}]
set channel [expr {($ideal_width - $macro_count * $macro_width) / $pair_count}]
set channel [expr {min(18.0, max(14.0, $channel))}]
set channel [expr {round($channel / $site_width) * $site_width}]
set die_width [expr {ceil(($macro_count * $macro_width + $pair_count * $channel) / $site_width) * $site_width}]
set die_height [expr {round($planned_area / ($utilization * $die_width) / $grid_step) * $grid_step}]
puts [format "Floorplan: die %.3f x %.3f um (%.2f:1), pin channel %.3f um, utilization %.1f%% planned, %.1f%% now" \
    $die_width $die_height [expr {$die_width / $die_height}] $channel \
    [expr {100.0 * $planned_area / ($die_width * $die_height)}] \
    [expr {100.0 * ($logic_area + $macro_area) / ($die_width * $die_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# MACRO ROW ALONG THE NORTH EDGE
# Pair p holds slice p of both banks: bank 0 on the west of the channel (MY, pins facing east) and
# bank 1 on the east (R0, pins facing west), so each channel carries one 128-bit slice of both banks.
set macro_y [expr {$die_height - $macro_height}]
for {set pair 0} {$pair < $pair_count} {incr pair} {
    set west_x [expr {$pair * (2 * $macro_width + $channel)}]
    set east_x [expr {$west_x + $macro_width + $channel}]
    place_macro -macro_name [lindex $macro_names $pair] -location [list $west_x $macro_y] -orientation MY -exact
    place_macro -macro_name [lindex $macro_names [expr {$pair + $pair_count}]] -location [list $east_x $macro_y] -orientation R0 -exact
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
    set channel_x [expr {$pair * (2 * $macro_width + $channel) + $macro_width}]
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
