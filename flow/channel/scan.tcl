# DESIGN
read_db $::env(RESULTS)/pdn.odb
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each DFFHQNxN becomes SDFHxN of the same drive under the same name. Both store the data pin inverted
# at QN, so the function with scan enable low is unchanged. The cell has more pins, so it is made anew.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_R$} [[$inst getMaster] getName] -> drive]} {
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_R] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
    incr swapped
}
global_connect
puts "Scan: $swapped flops replaced by scan flops"

# SRAM INTERFACE REGISTERS IN THE PIN CHANNELS
# Each pin channel is a fence that holds only the registers on its two macros' data pins, with the
# cells between pin and register (an inverter on the write side, the bank select on the read side).
# Logic left free to fill the channels needed 992 wires through the 811 tracks across a channel's
# mouth, and global routing overflowed.
proc is_flop {cell} {
    return [string match SDFH* [[$cell getMaster] getName]]
}

# Cells from a read pin's net forward to the registers it reaches within three levels.
proc read_side {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || [[$cell getMaster] isBlock]} {
            continue
        }
        if {[is_flop $cell]} {
            lappend found $cell
        } elseif {$depth > 0} {
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set beyond [read_side [$output getNet] [expr {$depth - 1}]]
                    if {[llength $beyond]} {
                        lappend found $cell {*}$beyond
                    }
                }
            }
        }
    }
    return $found
}

# The register that drives a write pin, directly or through one inverter or buffer.
proc write_side {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set cell [$iterm getInst]
        if {[is_flop $cell]} {
            return [list $cell]
        }
        if {[regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
            set input [[$cell findITerm A] getNet]
            foreach other [$input getITerms] {
                if {[$other isOutputSignal] && [is_flop [$other getInst]]} {
                    return [list $cell [$other getInst]]
                }
            }
        }
    }
    return {}
}

set fenced 0
set pairs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        regexp {gen_macro\\?\[([0-9]+)\\?\]} [$inst getName] -> slice
        dict lappend pairs $slice $inst
    }
}
dict for {slice macros} $pairs {
    set west 1e12
    set east -1e12
    set bottom 1e12
    foreach macro $macros {
        set box [$macro getBBox]
        set west [expr {min($west, [$box xMax])}]
        set east [expr {max($east, [$box xMin])}]
        set bottom [expr {min($bottom, [$box yMin])}]
    }
    set region [odb::dbRegion_create $block "sram_channel_$slice"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $west $bottom $east [[$block getDieArea] yMax]
    set group [odb::dbGroup_create $region "sram_channel_$slice"]
    set members {}
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {$net eq "NULL"} {
                continue
            } elseif {[string match rd_out* $pin]} {
                set cells [read_side $net 3]
            } elseif {[string match wd_in* $pin]} {
                set cells [write_side $net]
            } else {
                continue
            }
            foreach cell $cells {
                dict set members [$cell getName] $cell
            }
        }
    }
    dict for {name cell} $members {
        $group addInst $cell
        incr fenced
    }
    puts "Scan: pin channel $slice fences [dict size $members] cells"
}

# FIRST PLACEMENT
# A quick wire-length placement gives the flops the places by which the chains are ordered.
global_placement -skip_io -density 0.6

# CHAINS
# The flops are cut by height into four bands of equal count, one chain each. A chain starts at its
# scan_in pin on the outer edge, runs east through the lower half of its band and back west through
# the upper half, and ends at its scan_out pin, also on the outer edge. The flops of a pin channel
# take the channel's middle as their place along the chain, so that a chain passes through each
# channel once and its wires leave the channel's mouth only there.
set chain_count 4
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set group [$inst getGroup]
        if {$group ne "NULL" && [string match sram_channel_* [$group getName]]} {
            set box [lindex [[$group getRegion] getBoundaries] 0]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set report [open $::env(RESULTS)/scan_chains.txt w]
set constants {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set outward [lsort -integer -index 1 [lrange $flops $first [expr {$middle - 1}]]]
    set inward [lsort -integer -decreasing -index 1 [lrange $flops $middle $last]]
    set order [lmap entry [concat $outward $inward] { lindex $entry 0 }]

    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
        [$flop findITerm SI] connect $source
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
        }
        set source [$output getNet]
        puts $report "$chain [$flop getName]"
    }

    # The RTL ties scan_out low; the pin leaves its constant for the last flop's output.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set constant [$port getNet]
    $port disconnect
    $port connect $source
    lappend constants [$constant getName]
    puts "Scan: chain $chain has [llength $order] flops"
}
close $report

# UNLOADED CONSTANTS
# The buffers and tie cells that drove the scan outputs now drive nothing, and are removed.
set removed 0
while {[llength $constants]} {
    set net [$block findNet [lindex $constants 0]]
    set constants [lrange $constants 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            set loaded 1
        }
    }
    if {$loaded || $driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend constants [[$iterm getNet] getName]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
}
puts "Scan: $removed constant drivers of the scan outputs removed"

# RESULT
write_db $::env(RESULTS)/scan.odb
write_def $::env(RESULTS)/scan.def
