# Bring the rounding cluster back beside the truncation register
#
# Sourced by route_repair.tcl after its last routed round. spares.tcl gathers
# the truncation register and lays the cluster of 23 rounding spares beside it,
# and detailed placement keeps every cluster cell within 20 um of a truncation
# flop, but the legalizations of the tree stage move the cluster's cells to
# make room for the tree's buffers: in R52 all eleven AND2s moved 15 to 27 um,
# seven of them out of reach, and the second stepping's increment wires grew
# until its antenna repair ran out of room. Locking the cluster before the tree
# changes how the tree stage legalizes everything else (R53: the routed repair
# read -0.485 ns against R52's -0.088 ns), so the cluster is mended here,
# where only spare cells move.
#
# Each cluster cell farther than 20 um from every truncation flop goes to the
# nearest free legal site beside a truncation flop, the nearest flop first,
# with every other cell locked. Cluster cells drive nothing and their inputs are tied, so no timed
# path changes; their tie nets are routed again.

proc saloum_cr_center { inst } {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc saloum_cr_reach { inst flops } {
    lassign [saloum_cr_center $inst] x y
    set nearest 1e9
    set nearest_flop ""
    foreach flop $flops {
        lassign [saloum_cr_center $flop] fx fy
        set distance [expr { hypot($x - $fx, $y - $fy) }]
        if { $distance < $nearest } {
            set nearest $distance
            set nearest_flop $flop
        }
    }
    return [list $nearest $nearest_flop]
}

set cr_block [ord::get_db_block]
set cr_reach 20.0

# The truncation flops, as spares.tcl and the own spare check find them
set cr_flops {}
set cr_cells {}
foreach inst [$cr_block getInsts] {
    set name [$inst getName]
    if { [string match spare_round* $name] } {
        lappend cr_cells $inst
        continue
    }
    if { [$inst findITerm SCD] eq "NULL" } {
        continue
    }
    set q_net [[$inst findITerm Q] getNet]
    if { [string first u_coef.trunc_value_q $name] >= 0 || ($q_net ne "NULL" && [string first u_coef.trunc_value_q [$q_net getName]] >= 0) } {
        lappend cr_flops $inst
    }
}
if { [llength $cr_flops] == 0 || [llength $cr_cells] == 0 } {
    error "cluster_restore.tcl: found [llength $cr_flops] truncation flops and [llength $cr_cells] rounding cluster cells"
}

set cr_far {}
foreach inst $cr_cells {
    lassign [saloum_cr_reach $inst $cr_flops] distance flop
    if { $distance > $cr_reach } {
        lappend cr_far [list $inst $distance $flop]
    }
}

if { [llength $cr_far] == 0 } {
    saloum_rr_stamp "rounding cluster: all [llength $cr_cells] cells within $cr_reach um of a truncation flop"
} else {
    set before [saloum_rr_signatures]
    global_route -start_incremental
    set cr_locked {}
    foreach inst [$cr_block getInsts] {
        if { [$inst getPlacementStatus] eq "PLACED" } {
            $inst setPlacementStatus LOCKED
            lappend cr_locked $inst
        }
    }
    set_placement_padding -global -left 0 -right 0
    # One cell at a time, tried beside each truncation flop in turn, nearest
    # first, until legalization leaves it within reach
    foreach item $cr_far {
        lassign $item inst distance flop
        lassign [saloum_cr_center $inst] x y
        set order [lsort -real -index 0 [lmap candidate $cr_flops {
            lassign [saloum_cr_center $candidate] fx fy
            list [expr { hypot($x - $fx, $y - $fy) }] $candidate
        }]]
        foreach pair $order {
            $inst setPlacementStatus PLACED
            $inst setLocation {*}[[lindex $pair 1] getLocation]
            detailed_placement
            $inst setPlacementStatus LOCKED
            if { [lindex [saloum_cr_reach $inst $cr_flops] 0] <= $cr_reach } {
                break
            }
        }
    }
    check_placement -verbose
    foreach inst $cr_locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    set cr_left 0
    foreach item $cr_far {
        lassign $item inst distance flop
        lassign [saloum_cr_reach $inst $cr_flops] now
        saloum_rr_stamp "rounding cluster: [$inst getName] from [format %.1f $distance] um to [format %.1f $now] um of a truncation flop"
        if { $now > $cr_reach } {
            incr cr_left
        }
    }
    saloum_rr_stamp "rounding cluster: [llength $cr_far] of [llength $cr_cells] cells moved, $cr_left still over $cr_reach um"
    saloum_rr_unroute_changed $before
    saloum_rr_route $drt_args
    write_db $rr_dir/5_2_route_repair.odb
    estimate_parasitics -placement
    saloum_rr_extract $rr_dir/5_2_route_repair.odb $rr_dir/5_2_route_repair_after.spef
    saloum_rr_report "rounding cluster, routed"
}
