# Useful skew at the launch of the failing setup paths
#
# Sourced by route_repair.tcl after its setup repair, on the repaired routes'
# extraction, with the procedures of route_repair.tcl defined. On R49's final
# extraction the worst twenty paths to each of the 78 failing endpoints
# (-0.165 ns) started at 13 flip-flops, 10 of them the compare-select loop's
# operand registers; the data into each of these ten had 0.13 to 0.33 ns of
# slack where its own worst path out missed by 0.03 to 0.17 ns. Such a
# flip-flop launches earlier when its clock pin leaves its leaf net for a net
# of the same tree that switches earlier: the net that feeds its leaf buffer
# takes that buffer's delay (about 0.13 ns on R49's loop tree) out of its
# clock path.
#
# The worst ten paths to each endpoint that fails, or meets by less than the
# repair's setup margin (SALOUM_ROUTE_SETUP_MARGIN), name their launching
# flip-flops.
# For each, worst first, the clock pin tries up to eight nets of its own tree,
# spread over the advances on offer, that have a pin within
# SALOUM_ROUTE_SKEW_REACH um, fewer than 8 loads
# (the kit's fanout limit) and a driver that switches more than 0.02 ns before
# the flip-flop's clock pin does. The best of these stays where the worst setup
# slack, or with the same worst slack the total negative slack, gets better,
# and the worst hold slack stays at the repair's hold margin
# (SALOUM_ROUTE_HOLD_MARGIN) or no worse than it was, on the corners'
# parasitics (the moved pin's nets get placement estimates until
# routed); otherwise the pin goes back to its leaf. The passes read the paths
# again after each, since the next worst paths start elsewhere. Then each cell
# on the worst path to a failing endpoint tries its next stronger size, kept on
# the same rule (saloum_us_upsize). The changed cells are then legalized, their
# nets routed and the design extracted. A leaf net left without loads keeps its
# buffer. No hold repair follows: repair_timing stops with EST-0104
# (inconsistent parasitics state) after any netlist change made outside the
# resizer, by connect_pin, by the database or by replace_cell alike (R51), so
# the moves and sizes keep hold themselves.

# The net that feeds the clock buffer driving this net, or "" where the net is
# not driven by a buffer of the clock tree whose input is a clock net
proc saloum_us_parent_net { net } {
    set drivers {}
    foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
            lappend drivers $iterm
        }
    }
    if { [llength $drivers] != 1 || [llength [$net getBTerms]] != 0 } {
        return ""
    }
    set inst [[lindex $drivers 0] getInst]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        return ""
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
        return ""
    }
    set parent [$input getNet]
    if { $parent eq "NULL" || [$parent getSigType] ne "CLOCK" } {
        return ""
    }
    return $parent
}

# Loads of a net as the kit's fanout limit counts them, antenna diodes aside
proc saloum_us_loads { net } {
    set loads 0
    foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]] } {
            incr loads
        }
    }
    return $loads
}

# Flip-flops that launch the worst paths to the endpoints within the margin, worst first
proc saloum_us_launchers { margin } {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 10 -unique_paths_to_endpoint -slack_max $margin] {
        set start [get_property $path startpoint]
        set cell [get_cells -of_objects $start]
        if { $cell eq "" } {
            continue
        }
        # The database's name, whose brackets are escaped
        set name [[sta::sta_to_db_inst $cell] getName]
        set slack [get_property $path slack]
        if { ![dict exists $worst $name] || $slack < [dict get $worst $name] } {
            dict set worst $name $slack
        }
    }
    set launchers {}
    foreach {name slack} [lsort -stride 2 -index 1 -real [dict get $worst]] {
        set inst [[ord::get_db_block] findInst $name]
        if { $inst eq "NULL" || ![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]] } {
            continue
        }
        lappend launchers $name
    }
    return $launchers
}

# The timing graph's pin of a database pin (its names leave brackets unescaped)
proc saloum_us_sta_pin { iterm } {
    set name [string map {"\\\[" "\[" "\\\]" "\]"} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" } {
        error "useful_skew.tcl: no pin $name in the timing graph"
    }
    return $pin
}

proc saloum_us_move { iterm from to } {
    set pin [saloum_us_sta_pin $iterm]
    disconnect_pin [get_nets [$from getName]] $pin
    connect_pin [get_nets [$to getName]] $pin
}

# Better when the worst slack rises, or stays and the total rises
proc saloum_us_better { w0 t0 w1 t1 } {
    return [expr { $w1 > $w0 + 1e-13 || ($w1 > $w0 - 1e-13 && $t1 > $t0 + 1e-13) }]
}

# The kit's fanout limit, which the clock tree keeps too
set ::saloum_us_fanout_limit 8

# The net at the top of a clock net's chain of buffers (the clock's own net)
proc saloum_us_root { net } {
    for {set steps 0} {$steps < 64} {incr steps} {
        set parent [saloum_us_parent_net $net]
        if { $parent eq "" } {
            return [$net getName]
        }
        set net $parent
    }
    error "useful_skew.tcl: no root above [$net getName] within 64 buffers"
}

# Centre of an instance, in database units
proc saloum_us_centre { inst } {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every net that a buffer of a clock tree drives: root, driver pin and the
# centres of its driver and loads
proc saloum_us_tree_nets { } {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if { [$net getSigType] ne "CLOCK" || [saloum_us_parent_net $net] eq "" } {
            continue
        }
        set driver ""
        set centres {}
        foreach iterm [$net getITerms] {
            if { [$iterm isOutputSignal] } {
                set driver $iterm
            }
            lappend centres [saloum_us_centre [$iterm getInst]]
        }
        dict set nets [$net getName] [list [saloum_us_root $net] $driver $centres]
    }
    return $nets
}

# Clock nets that could clock a flip-flop earlier: the same clock's tree, a pin
# within reach, room under the fanout limit, and a driver whose output switches
# earlier than the flip-flop's clock pin; a few, spread over the advances
proc saloum_us_targets { tree_nets inst reach count } {
    set clock [$inst findITerm CLK]
    set current [[$clock getNet] getName]
    if { ![dict exists $tree_nets $current] } {
        return {}
    }
    set root [lindex [dict get $tree_nets $current] 0]
    set arrival [get_property [saloum_us_sta_pin $clock] arrival_max_rise]
    lassign [saloum_us_centre $inst] x0 y0
    set limit [expr { $reach * [[ord::get_db_block] getDbUnitsPerMicron] }]
    set found {}
    dict for {name record} $tree_nets {
        lassign $record net_root driver centres
        if { $name eq $current || $net_root ne $root } {
            continue
        }
        set distance ""
        foreach centre $centres {
            lassign $centre x y
            set d [expr { abs($x - $x0) + abs($y - $y0) }]
            if { $distance eq "" || $d < $distance } {
                set distance $d
            }
        }
        if { $distance > $limit } {
            continue
        }
        set net [[ord::get_db_block] findNet $name]
        if { [saloum_us_loads $net] >= $::saloum_us_fanout_limit } {
            continue
        }
        set driver_arrival [get_property [saloum_us_sta_pin $driver] arrival_max_rise]
        if { $driver_arrival > $arrival - 0.02 } {
            continue
        }
        lappend found [list $driver_arrival $name]
    }
    # Spread the tries over the advances on offer, the earliest and the latest among them
    set found [lsort -index 0 -real $found]
    set total [llength $found]
    if { $total <= $count } {
        return [lmap item $found {lindex $item 1}]
    }
    set targets {}
    for {set i 0} {$i < $count} {incr i} {
        set index [expr { int(round($i * ($total - 1) / double($count - 1))) }]
        lappend targets [lindex $found $index 1]
    }
    return [lsort -unique $targets]
}

proc saloum_us_moves { reach passes margin hold_margin } {
    set block [ord::get_db_block]
    set tree_nets [saloum_us_tree_nets]
    saloum_rr_stamp "[dict size $tree_nets] clock nets driven by buffers of a tree"
    set moved [dict create]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set kept 0
        set launchers [saloum_us_launchers $margin]
        foreach name $launchers {
            set inst [$block findInst $name]
            set clock [$inst findITerm CLK]
            set leaf [$clock getNet]
            set w0 [sta::worst_slack_cmd max]
            set t0 [sta::total_negative_slack_cmd max]
            set hold_floor [expr { min([sta::worst_slack_cmd min], $hold_margin) }]
            set net $leaf
            set best ""
            foreach target [saloum_us_targets $tree_nets $inst $reach 8] {
                set target_net [$block findNet $target]
                saloum_us_move $clock $net $target_net
                set net $target_net
                set w1 [sta::worst_slack_cmd max]
                set t1 [sta::total_negative_slack_cmd max]
                if { [saloum_us_better $w0 $t0 $w1 $t1]
                     && [sta::worst_slack_cmd min] >= $hold_floor - 1e-13 } {
                    set best $target_net
                    set w0 $w1
                    set t0 $t1
                }
            }
            if { $best eq "" } {
                if { [$net getName] ne [$leaf getName] } {
                    saloum_us_move $clock $net $leaf
                }
                continue
            }
            if { [$best getName] ne [$net getName] } {
                saloum_us_move $clock $net $best
            }
            set origin [expr { [dict exists $moved $name] ? [lindex [dict get $moved $name] 0] : [$leaf getName] }]
            dict set moved $name [list $origin [$best getName]]
            incr kept
            saloum_rr_stamp "skew pass $pass: $name/CLK from $origin to [$best getName]: worst setup [format %.4f [expr {$w0 * 1e9}]] ns, total [format %.3f [expr {$t0 * 1e9}]] ns"
        }
        saloum_rr_stamp "skew pass $pass: [llength $launchers] launching flip-flops read, $kept moved"
        if { $kept == 0 } {
            break
        }
    }
    return $moved
}

# The same cell's next stronger size in the library, or ""
proc saloum_us_stronger { master } {
    if { ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> stem drive] } {
        return ""
    }
    set best ""
    foreach cell [get_lib_cells ${stem}_*] {
        set name [get_name $cell]
        if { [regexp "^${stem}_(\\d+)\$" $name -> size] && $size > $drive
             && ($best eq "" || $size < $best_size) } {
            set best $name
            set best_size $size
        }
    }
    return $best
}

# Give the cells on the failing paths their next stronger size where that
# helps, as the moves above are judged
# On R48's final extraction one size up along the failing paths took setup
# from -0.165 to -0.123 ns (85 cells), on the extracted wires of the cells
# before; the new sizes move only where legalization must.
proc saloum_us_upsize { passes margin hold_margin } {
    set block [ord::get_db_block]
    set tried [dict create]
    set resized [dict create]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set candidates {}
        foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $margin] {
            foreach point [get_property $path points] {
                set cell [get_cells -of_objects [get_property $point pin]]
                set inst [sta::sta_to_db_inst $cell]
                set name [$inst getName]
                if { [dict exists $tried $name] } {
                    continue
                }
                dict set tried $name 1
                if { [$inst isDoNotTouch] || [string match spare_* $name] } {
                    continue
                }
                set clocked 0
                foreach iterm [$inst getITerms] {
                    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                         && [[$iterm getNet] getSigType] eq "CLOCK" } {
                        set clocked 1
                    }
                }
                set stronger [saloum_us_stronger [[$inst getMaster] getName]]
                if { !$clocked && $stronger ne "" } {
                    lappend candidates [list $name $cell $stronger]
                }
            }
        }
        set kept 0
        foreach candidate $candidates {
            lassign $candidate name cell stronger
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            set w0 [sta::worst_slack_cmd max]
            set t0 [sta::total_negative_slack_cmd max]
            set hold_floor [expr { min([sta::worst_slack_cmd min], $hold_margin) }]
            replace_cell $cell $stronger
            set w1 [sta::worst_slack_cmd max]
            set t1 [sta::total_negative_slack_cmd max]
            if { [saloum_us_better $w0 $t0 $w1 $t1]
                 && [sta::worst_slack_cmd min] >= $hold_floor - 1e-13 } {
                dict set resized $name [list $master $stronger]
                incr kept
            } else {
                replace_cell $cell $master
            }
        }
        saloum_rr_stamp "sizing pass $pass: [llength $candidates] cells tried, $kept resized: worst setup [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, total [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns"
        if { $kept == 0 } {
            break
        }
    }
    return $resized
}

# Each round moves and sizes on the last extraction, then routes and extracts
# again; the next round starts from that extraction. In R51 the first round's
# estimate read +0.010 ns and its routed extraction -0.084 ns: a moved pin's
# wire to its new net is left out of the trial, and the upper nets that took
# several moved pins switch later than the trials saw. A second round from
# that extraction estimated -0.051 ns and routed -0.098 ns, so the flow runs
# one round (SALOUM_ROUTE_SKEW_ROUNDS).
for {set skew_round 1} {$skew_round <= $::env(SALOUM_ROUTE_SKEW_ROUNDS)} {incr skew_round} {
    set worst [sta::worst_slack_cmd max]
    if { $worst >= $::env(SALOUM_ROUTE_SETUP_MARGIN) * 1e-9 } {
        saloum_rr_stamp "useful skew round $skew_round: setup meets the margin ([format %.3f [expr {$worst * 1e9}]] ns)"
        break
    }
    saloum_rr_stamp "useful skew round $skew_round at the launching flip-flops"
    set skew_before [saloum_rr_signatures]
    global_route -start_incremental
    foreach inst [$block getInsts] {
        if { [$inst getPlacementStatus] eq "PLACED" } {
            $inst setPlacementStatus LOCKED
        }
    }
    set skew_moved [saloum_us_moves $::env(SALOUM_ROUTE_SKEW_REACH) $::env(SALOUM_ROUTE_SKEW_PASSES) \
                        $::env(SALOUM_ROUTE_SETUP_MARGIN) $::env(SALOUM_ROUTE_HOLD_MARGIN)]
    saloum_rr_stamp "[dict size $skew_moved] clock pins moved to earlier nets"
    set skew_resized [saloum_us_upsize 3 $::env(SALOUM_ROUTE_SETUP_MARGIN) $::env(SALOUM_ROUTE_HOLD_MARGIN)]
    saloum_rr_stamp "[dict size $skew_resized] cells on failing paths resized"
    if { [dict size $skew_moved] + [dict size $skew_resized] == 0 } {
        global_route -end_incremental
        foreach inst [$block getInsts] {
            if { [$inst getPlacementStatus] eq "LOCKED" } {
                $inst setPlacementStatus PLACED
            }
        }
        break
    }
    saloum_rr_report "useful skew round $skew_round, changed nets estimated"
    # Estimate every net again, so that the routing steps below start from a
    # consistent parasitics state; the extraction after routing replaces it.
    estimate_parasitics -placement
    saloum_rr_legalize $skew_before
    saloum_rr_unroute_changed $skew_before
    saloum_rr_route $drt_args
    write_db $rr_dir/5_2_route_repair.odb
    estimate_parasitics -placement
    saloum_rr_extract $rr_dir/5_2_route_repair.odb $rr_dir/5_2_route_repair_after.spef
    saloum_rr_report "useful skew round $skew_round, routed"
    dict for {name move} $skew_moved {
        report_checks -path_delay max -through [saloum_us_sta_pin [[$block findInst $name] findITerm Q]] \
            -format end -digits 3
    }
}
