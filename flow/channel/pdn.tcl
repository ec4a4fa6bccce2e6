# DESIGN
read_db $::env(RESULTS)/floorplan.odb
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(SDC)
set_thread_count $::env(NUM_CORES)

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows; M5 straps carry both nets over the whole block, macros included,
# and are the block's supply pins, so the top joins them from M6.
define_pdn_grid -name core -voltage_domains Core -pins M5 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 10.8 -offset 2.4 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The SRAM supply pins are M4 bars across the whole macro; the M5 straps above cross them and drop vias.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains Core -halo 1.08
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# SUPPLY PINS IN PIECES
# The top's IR analysis draws a hardened block's current at the centre of each of its pin shapes. With each
# strap as one shape, a strap's 4.7 mA entered at its midpoint and ends, up to 10 um of M5 from the top's
# nearest via stack. Each strap is also declared in pieces of eight rows, so that the current enters along
# the strap as the rails feed it. The whole strap stays in the pin, and the top's vias onto it are unchanged.
set block [ord::get_db_block]
set piece [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
foreach net {VDD VSS} {
    set pin [lindex [[$block findBTerm $net] getBPins] 0]
    set straps {}
    foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M5" && [$box yMax] - [$box yMin] > $piece} {
            lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # piece ends on the 2.16 um grid of the partition's corners
    set pieces 0
    foreach strap $straps {
        lassign $strap layer x0 y0 x1 y1
        set bottom $y0
        set cut [expr {(($y0 + $piece / 2) / $piece + 1) * $piece}]
        while {$cut < $y1 - $piece / 2} {
            odb::dbBox_create $pin $layer $x0 $bottom $x1 $cut
            set bottom $cut
            incr cut $piece
            incr pieces
        }
        odb::dbBox_create $pin $layer $x0 $bottom $x1 $y1
        incr pieces
    }
    puts "Pdn: $net pin with [llength $straps] straps in $pieces pieces on M5"
}

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

# RESULT
write_db $::env(RESULTS)/pdn.odb
write_def $::env(RESULTS)/pdn.def
