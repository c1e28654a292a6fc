# Compare-select loop clock, balanced

# Attach the loop's sub-tree where its registers meet the rest of clk_core
# The tree builder hangs the sub-tree's root on the macros' tree, and its
# registers came out 0.25 ns ahead of the other registers, so the branch-metric
# paths into the loop lost that much (R34). Once the tree stands, the root's
# input moves to the clk_core net, within 300 um, whose arrival puts the loop's
# mean arrival on the other registers' mean.
proc saloum_loop_clock_mean { pins } {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        return ""
    }
    return [expr {$sum / $count}]
}

proc saloum_loop_clock_balance {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set root [$block findInst clkloop_root]
    if {$root eq "NULL"} {
        utl::error FLW 951 "loop_clock: no clkloop_root in the tree"
    }
    set root_input [$root findITerm A]
    set loop_pins {}
    set other_pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        set name [get_full_name $pin]
        if {![string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        if {[string match u_acs.* $name]} {
            lappend loop_pins $pin
        } elseif {[string match u_csr_front.* $name] || [string match u_csr_regs.* $name]} {
            continue
        } else {
            lappend other_pins $pin
        }
    }
    set target [saloum_loop_clock_mean $other_pins]
    set before [saloum_loop_clock_mean $loop_pins]
    if {$target eq "" || $before eq ""} {
        utl::error FLW 952 "loop_clock: no clock arrival at the registers"
    }
    set root_arrival [get_property [get_pins clkloop_root/A] arrival_max_rise]
    set wanted [expr {$root_arrival + $target - $before}]
    puts [format "loop_clock: loop registers at %.3f ns, the others at %.3f ns; root input at %.3f ns, wanted at %.3f ns" \
        $before $target $root_arrival $wanted]

    # Leave out the sub-tree's own nets
    set below [dict create]
    set queue [list [[$root findITerm X] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        dict set below [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                    && [[$output getNet] getSigType] eq "CLOCK"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }

    # Rank the tree's nets by the arrival they would give
    set box [$root getBBox]
    set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set root_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [dict exists $below [$net getName]]} {
            continue
        }
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$driver eq "NULL" || $loads >= 8 || ![regexp {^(clkbuf|delaybuf)_.*clk_core} [$driver getName]]} {
            continue
        }
        set driver_box [$driver getBBox]
        set distance [expr {(abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $root_x)
                            + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $root_y)) / double($units)}]
        if {$distance > 300} {
            continue
        }
        set arrival [get_property [get_pins [$driver getName]/X] arrival_max_rise]
        set estimate [expr {$arrival + 0.0003 * $distance}]
        lappend ranked [list [expr {abs($estimate - $wanted)}] $net $distance]
    }
    if {[llength $ranked] == 0} {
        utl::error FLW 953 "loop_clock: no clk_core net within 300 um of clkloop_root"
    }

    # Try the five nearest in arrival and keep the best
    set original [$root_input getNet]
    set best [list [expr {abs($before - $target)}] $original]
    foreach item [lrange [lsort -real -index 0 $ranked] 0 4] {
        lassign $item - net distance
        $root_input disconnect
        $root_input connect $net
        estimate_parasitics -placement
        set mean [saloum_loop_clock_mean $loop_pins]
        if {$mean eq ""} {
            continue
        }
        puts [format "loop_clock:   from %s, %.0f um away: loop registers at %.3f ns" [$net getName] $distance $mean]
        if {abs($mean - $target) < [lindex $best 0]} {
            set best [list [expr {abs($mean - $target)}] $net]
        }
    }
    $root_input disconnect
    $root_input connect [lindex $best 1]
    estimate_parasitics -placement
    set after [saloum_loop_clock_mean $loop_pins]
    puts [format "loop_clock: clkloop_root driven from %s, loop registers at %.3f ns against %.3f ns" \
        [[lindex $best 1] getName] $after $target]
}
