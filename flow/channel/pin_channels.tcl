# Buffers that repair puts between a fenced register and its macro join the channel's fence, or
# each such wire would leave the channel and come back. Tie cells on unused data pins join it too,
# and stand beside their pin, since repair leaves them at the foot of the channel and each one's
# wire would otherwise run up the channel from its mouth.
proc join_pin_channels {block} {
    set joined 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        regexp {gen_macro\\?\[([0-9]+)\\?\]} [$macro getName] -> slice
        set group [$block findGroup "sram_channel_$slice"]
        foreach iterm [$macro getITerms] {
            if {![regexp {^(wd_in|rd_out)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pending [list [$iterm getNet]]
            set seen {}
            while {[llength $pending]} {
                set net [lindex $pending 0]
                set pending [lrange $pending 1 end]
                dict set seen [$net getName] 1
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {![regexp {^(BUF|INV|HB|TIE)} [[$cell getMaster] getName] -> kind]} {
                        continue
                    }
                    if {[$cell getGroup] eq "NULL"} {
                        $group addInst $cell
                        incr joined
                        if {$kind eq "TIE"} {
                            lassign [$iterm getAvgXY] found pin_x pin_y
                            set box [lindex [[$group getRegion] getBoundaries] 0]
                            set margin [ord::microns_to_dbu 1.5]
                            set x [expr {min(max($pin_x, [$box xMin] + $margin), [$box xMax] - $margin)}]
                            $cell setLocation $x $pin_y
                        }
                    }
                    foreach pin [$cell getITerms] {
                        set next [$pin getNet]
                        if {$next ne "NULL" && [$next getSigType] ni {POWER GROUND} && ![dict exists $seen [$next getName]]} {
                            lappend pending $next
                        }
                    }
                }
            }
        }
    }
    return $joined
}

# Each fenced cell stands at the height of the macro pins that it serves: a write register beside
# its own macro's pin, a read select and its capture register midway between the two macros' pins.
# Wires inside a channel then cross it on M4, and only the wires to the band run along it. The
# placer alone packed the registers in the lower half of each channel, so that every write wire
# ran up past the read registers to pins in the upper half. Cells stay above the channel's foot,
# which the floorplan keeps free for the wires through the mouth.
proc place_at_pins {block} {
    set targets {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        foreach iterm [$macro getITerms] {
            if {![regexp {^(wd_in|rd_out)} [[$iterm getMTerm] getName] -> kind] || [$iterm getNet] eq "NULL"} {
                continue
            }
            lassign [$iterm getAvgXY] found pin_x pin_y
            set nets [list [$iterm getNet]]
            for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
                set next {}
                foreach net $nets {
                    foreach other [$net getITerms] {
                        set cell [$other getInst]
                        set group [$cell getGroup]
                        if {$group eq "NULL" || ![string match sram_channel_* [$group getName]]} {
                            continue
                        }
                        if {($kind eq "rd_out" && ![$other isInputSignal]) || ($kind eq "wd_in" && ![$other isOutputSignal])} {
                            continue
                        }
                        dict lappend targets [$cell getName] [list $pin_x $pin_y]
                        if {[string match SDF* [[$cell getMaster] getName]]} {
                            continue
                        }
                        foreach pin [$cell getITerms] {
                            if {(($kind eq "rd_out" && [$pin isOutputSignal]) || ($kind eq "wd_in" && [$pin isInputSignal]))
                                    && [$pin getNet] ne "NULL"} {
                                lappend next [$pin getNet]
                            }
                        }
                    }
                }
                set nets $next
            }
        }
    }

    # The foot of a channel is the soft blockage that starts at the bottom of its fence.
    set feet {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        foreach group [$block getGroups] {
            set region [lindex [[$group getRegion] getBoundaries] 0]
            if {[$blockage isSoft] && [$box yMin] == [$region yMin] && [$box xMin] >= [$region xMin] && [$box xMax] <= [$region xMax]} {
                dict set feet [$group getName] [$box yMax]
            }
        }
    }

    set margin [ord::microns_to_dbu 1.5]
    dict for {name points} $targets {
        set cell [$block findInst $name]
        set region [lindex [[[$cell getGroup] getRegion] getBoundaries] 0]
        set bottom [expr {[dict exists $feet [[$cell getGroup] getName]] ? [dict get $feet [[$cell getGroup] getName]] : [$region yMin]}]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        set x [expr {min(max($x, [$region xMin] + $margin), [$region xMax] - $margin)}]
        set y [expr {max($y, $bottom)}]
        $cell setLocation [expr {int($x - [[$cell getMaster] getWidth] / 2)}] [expr {int($y)}]
    }
    return [dict size $targets]
}
