# Useful skew at the capture of the failing setup paths
#
# Sourced by route_repair.tcl as its last step, on the last extraction, with
# the procedures of route_repair.tcl and useful_skew.tcl defined. After the
# useful skew at the launching flip-flops, R54's routed repair read -0.088 ns
# on 16 endpoints, all registers of the compare-select loop whose own paths
# out had slack to spare: mark_state[0] to [2] 5.2 to 5.5 ns, and the copy
# registers beside mark_state[1] and [2] on one leaf 0.17 to 0.51 ns. Such a
# register captures later when the buffer of its leaf, or the buffer above
# that, is made weaker, which clocks the whole leaf, or every leaf below that
# buffer, later.
#
# A weaker size keeps every pin on its net, so each trial is timed on the
# extraction of every net: moving a clock pin onto another net (as
# useful_skew.tcl does) leaves the old net's extracted network without the
# pin's node and joins the new net without wire or load. On R54's database a
# leaf buffer's input moved onto another leaf net read 0.074 ns earlier at
# slow than once routed, and a hold path to a moved register's scan input
# read 0.049 ns in the trial and 0.006 ns routed.
#
# The worst path to each endpoint that fails, or meets by less than the
# repair's setup margin, names its capturing flip-flop; for each, worst first,
# the buffer that drives its clock pin, then the buffer that drives that
# buffer, tries each weaker size of the library. The best stays where the
# worst setup slack gets better, or the total negative slack does with the
# worst setup slack within SALOUM_ROUTE_CAPTURE_GIVE ns of the best it has
# reached, the worst hold slack stays at the repair's hold margin or no worse
# than it was, no pin exceeds its slew or capacitance limit, and every
# register on the leaf sees a clock slew of at most SALOUM_ROUTE_CAPTURE_SLEW
# ns at slow (the clock slew limit of 150 ps applies at typical). Then each
# buffer on the worst path to each endpoint within the margin tries its weaker
# sizes on the same rule without the allowance, since a lighter input speeds a
# weak stage before it. No cell takes a stronger size here: in R55 the next
# stronger sizes of nine cells on the paths, two of them loop flip-flops, took
# the trials to +0.014 ns but the routed extraction to -0.064 ns (TNS -0.724
# ns), where the weaker sizes alone had routed -0.004 ns on a copy of the
# same database. Each pass takes the clock buffers, then the buffers on
# the paths, reading the paths again, until a pass changes nothing or the
# worst setup slack reaches 0.01 ns. Where the worst setup slack ends below its
# start, every buffer gets its size back. The resized buffers are legalized
# with every other cell held, their nets routed again and the design
# extracted.

# Flip-flops that capture the worst paths to the endpoints within the margin, worst first
proc saloum_cs_capturers { margin } {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        set end [get_property $path endpoint]
        set cell [get_cells -quiet -of_objects $end]
        if { $cell eq "" } {
            continue
        }
        set name [[sta::sta_to_db_inst $cell] getName]
        set slack [get_property $path slack]
        if { ![dict exists $worst $name] || $slack < [dict get $worst $name] } {
            dict set worst $name $slack
        }
    }
    set capturers {}
    foreach {name slack} [lsort -stride 2 -index 1 -real [dict get $worst]] {
        set inst [[ord::get_db_block] findInst $name]
        if { $inst eq "NULL" || ![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]] } {
            continue
        }
        lappend capturers $name
    }
    return $capturers
}

# The buffer of a clock tree that drives a flip-flop's clock pin, or NULL
proc saloum_cs_leaf_buffer { inst } {
    set net [[$inst findITerm CLK] getNet]
    if { $net eq "NULL" || [saloum_us_parent_net $net] eq "" } {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The buffer of the same tree that drives a buffer's input, or NULL
proc saloum_cs_parent_buffer { inst } {
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" || [saloum_us_parent_net $net] eq "" } {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The weaker sizes of a buffer in the library, strongest first
proc saloum_cs_weaker { master } {
    if { ![regexp {^(sg13g2_buf)_([0-9]+)$} $master -> stem drive] } {
        return {}
    }
    set sizes {}
    foreach cell [get_lib_cells ${stem}_*] {
        if { [regexp "^${stem}_(\\d+)\$" [get_name $cell] -> size] && $size < $drive } {
            lappend sizes $size
        }
    }
    return [lmap size [lsort -integer -decreasing $sizes] {format %s_%s $stem $size}]
}

# The worst slew at slow (ns) at the loads of a buffer's output
proc saloum_cs_leaf_slew { inst } {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if { [$load isInputSignal] } {
                set worst [expr { max($worst, [get_property [saloum_us_sta_pin $load] slew_max]) }]
            }
        }
    }
    return $worst
}

# Better when the worst slack rises, or when the total rises and the worst
# slack stays within SALOUM_ROUTE_CAPTURE_GIVE ns of the best that the step
# has reached
# A weaker leaf buffer loads its parent net less, so the other leaves of that
# net clock earlier: on R54's database mark_state[0]'s leaf at buf_4 clocked
# it 0.044 ns later and mark_state[1], on a sibling leaf, 0.007 ns earlier,
# so neither leaf alone raised the worst slack, though both together do.
proc saloum_cs_better { w0 t0 w1 t1 w_best } {
    return [expr { $w1 > $w0 + 1e-13
                   || ($t1 > $t0 + 1e-13 && $w1 >= $w_best - $::env(SALOUM_ROUTE_CAPTURE_GIVE) * 1e-9 - 1e-13) }]
}

# One pass: each capturing flip-flop's leaf buffer, then the buffer above it,
# tries its weaker sizes; the resized buffers join the dictionary of resized
# cells, each with its first and last master; returns the number resized
proc saloum_cs_clock_pass { pass margin hold_margin slew_limit resized_var w_best_var } {
    upvar $resized_var resized
    upvar $w_best_var w_best
    set block [ord::get_db_block]
    set kept 0
    set tried [dict create]
    set capturers [saloum_cs_capturers $margin]
    foreach name $capturers {
        set leaf_buffer [saloum_cs_leaf_buffer [$block findInst $name]]
        if { $leaf_buffer eq "NULL" } {
            continue
        }
        foreach buffer [list $leaf_buffer [saloum_cs_parent_buffer $leaf_buffer]] {
            if { $buffer eq "NULL" || [$buffer isDoNotTouch] || [dict exists $tried [$buffer getName]] } {
                continue
            }
            dict set tried [$buffer getName] 1
            set best [saloum_cs_try_weaker $buffer $hold_margin $w_best $slew_limit]
            if { $best eq "" } {
                continue
            }
            saloum_cs_note resized $buffer $best
            set w_best [expr { max($w_best, [sta::worst_slack_cmd max]) }]
            incr kept
            saloum_rr_stamp "capture pass $pass: [$buffer getName] (above $name) to $best: [saloum_cs_figures]"
        }
    }
    saloum_rr_stamp "capture pass $pass: [llength $capturers] capturing flip-flops read, $kept clock buffers resized"
    return $kept
}

# One pass: each buffer on the worst path to a failing endpoint tries its
# weaker sizes, which load the stage before it less; the rule is that of the
# clock buffers without the allowance. On R54's database after the clock
# buffers, the worst path (-0.016 ns) ran through two o21ai_1 stages of 0.48
# and 0.55 ns, which the library has in one size only, each into a buf_8.
proc saloum_cs_data_pass { pass margin hold_margin resized_var w_best_var } {
    upvar $resized_var resized
    upvar $w_best_var w_best
    set block [ord::get_db_block]
    set candidates {}
    set seen [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if { $cell eq "" } {
                continue
            }
            set inst [sta::sta_to_db_inst $cell]
            set name [$inst getName]
            if { [dict exists $seen $name] } {
                continue
            }
            dict set seen $name 1
            if { [$inst isDoNotTouch] || [string match spare_* $name]
                 || [llength [saloum_cs_weaker [[$inst getMaster] getName]]] == 0 } {
                continue
            }
            set clocked 0
            foreach iterm [$inst getITerms] {
                if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
                    set clocked 1
                }
            }
            if { !$clocked } {
                lappend candidates $inst
            }
        }
    }
    set kept 0
    foreach inst $candidates {
        set best [saloum_cs_try_weaker $inst $hold_margin "" ""]
        if { $best eq "" } {
            continue
        }
        saloum_cs_note resized $inst $best
        set w_best [expr { max($w_best, [sta::worst_slack_cmd max]) }]
        incr kept
        saloum_rr_stamp "capture pass $pass: [$inst getName] on a failing path to $best: [saloum_cs_figures]"
    }
    saloum_rr_stamp "capture pass $pass: [llength $candidates] buffers on failing paths read, $kept resized"
    return $kept
}

# Worst setup, total and worst hold slack, for the log
proc saloum_cs_figures { } {
    return "worst setup [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, total [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns, worst hold [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
}

# Note a resize with the cell's first master, which saloum_cs_try_weaker keeps
proc saloum_cs_note { resized_var inst master } {
    upvar $resized_var resized
    set name [$inst getName]
    dict set resized $name [list [dict get $::saloum_cs_first $name] $master]
}

# Try a buffer's weaker sizes and keep the best; returns the size that it
# keeps, or "". With w_best given, the clock buffers' allowance applies, and
# with slew_limit given, the clock slew at the loads is held to it.
proc saloum_cs_try_weaker { inst hold_margin w_best slew_limit } {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![dict exists $::saloum_cs_first $name] } {
        dict set ::saloum_cs_first $name $master
    }
    set w0 [sta::worst_slack_cmd max]
    set t0 [sta::total_negative_slack_cmd max]
    set hold_floor [expr { min([sta::worst_slack_cmd min], $hold_margin) }]
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    set best ""
    foreach weaker [saloum_cs_weaker $master] {
        replace_cell $name $weaker
        set w1 [sta::worst_slack_cmd max]
        set t1 [sta::total_negative_slack_cmd max]
        if { $w_best eq "" } {
            set better [saloum_us_better $w0 $t0 $w1 $t1]
        } else {
            set better [saloum_cs_better $w0 $t0 $w1 $t1 $w_best]
        }
        if { $better
             && [sta::worst_slack_cmd min] >= $hold_floor - 1e-13
             && [sta::max_slew_violation_count] <= $slews
             && [sta::max_capacitance_violation_count] <= $caps
             && ($slew_limit eq "" || [saloum_cs_leaf_slew $inst] <= $slew_limit) } {
            set best $weaker
            set w0 $w1
            set t0 $t1
        }
    }
    set keep [expr { $best eq "" ? $master : $best }]
    if { [[$inst getMaster] getName] ne $keep } {
        replace_cell $name $keep
    }
    return $best
}

# The passes, each the clock buffers and then the buffers on the failing
# paths, until one changes nothing or setup reaches the goal; returns the
# dictionary of resized buffers
proc saloum_cs_resize { passes margin hold_margin slew_limit } {
    set ::saloum_cs_first [dict create]
    set resized [dict create]
    set w_best [sta::worst_slack_cmd max]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set kept [saloum_cs_clock_pass $pass $margin $hold_margin $slew_limit resized w_best]
        incr kept [saloum_cs_data_pass $pass $margin $hold_margin resized w_best]
        if { $kept == 0 } {
            break
        }
        if { [sta::worst_slack_cmd max] >= $::saloum_cs_goal * 1e-9 } {
            saloum_rr_stamp "capture pass $pass: worst setup slack at least $::saloum_cs_goal ns"
            break
        }
    }
    return $resized
}

# The passes stop once the worst setup slack reaches this (ns): on a copy of
# R54's routed database the routed extraction read within 0.005 ns of the
# trials (-0.004 against -0.003 ns, -0.016 against -0.019 ns), and each pass
# takes about six minutes.
set ::saloum_cs_goal 0.01

set worst [sta::worst_slack_cmd max]
if { $worst >= $::env(SALOUM_ROUTE_SETUP_MARGIN) * 1e-9 } {
    saloum_rr_stamp "capture skew: setup meets the margin ([format %.3f [expr {$worst * 1e9}]] ns)"
} else {
    saloum_rr_stamp "capture skew at the clock buffers above the capturing flip-flops"
    set cs_before [saloum_rr_signatures]
    global_route -start_incremental
    foreach inst [$block getInsts] {
        if { [$inst getPlacementStatus] eq "PLACED" } {
            $inst setPlacementStatus LOCKED
        }
    }
    set cs_resized [saloum_cs_resize $::env(SALOUM_ROUTE_SKEW_PASSES) $::env(SALOUM_ROUTE_SETUP_MARGIN) \
                        $::env(SALOUM_ROUTE_HOLD_MARGIN) $::env(SALOUM_ROUTE_CAPTURE_SLEW)]
    if { [sta::worst_slack_cmd max] < $worst - 1e-13 } {
        dict for {name masters} $cs_resized {
            replace_cell $name [lindex $masters 0]
        }
        saloum_rr_stamp "capture skew: [dict size $cs_resized] resized buffers left the worst setup slack below its start, all returned"
        set cs_resized [dict create]
    }
    dict for {name masters} $cs_resized {
        if { [lindex $masters 0] eq [lindex $masters 1] } {
            dict unset cs_resized $name
        }
    }
    saloum_rr_stamp "[dict size $cs_resized] buffers resized"
    if { [dict size $cs_resized] == 0 } {
        global_route -end_incremental
        foreach inst [$block getInsts] {
            if { [$inst getPlacementStatus] eq "LOCKED" } {
                $inst setPlacementStatus PLACED
            }
        }
    } else {
        saloum_rr_report "capture skew, resized buffers on the extraction"
        saloum_rr_legalize $cs_before
        saloum_rr_unroute_changed $cs_before
        saloum_rr_route $drt_args
        write_db $rr_dir/5_2_route_repair.odb
        estimate_parasitics -placement
        saloum_rr_extract $rr_dir/5_2_route_repair.odb $rr_dir/5_2_route_repair_after.spef
        saloum_rr_report "capture skew, routed"
        dict for {name masters} $cs_resized {
            saloum_rr_stamp "capture skew: $name from [lindex $masters 0] to [lindex $masters 1]"
        }
    }
}
