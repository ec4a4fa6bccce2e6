# Buffers that repair puts between a fenced register and its macro join the channel's fence, or
# each such wire would leave the channel and come back.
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
                    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
                        continue
                    }
                    if {[$cell getGroup] eq "NULL"} {
                        $group addInst $cell
                        incr joined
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
