# Repair buffer chains

# Remove the runs of three or more rebuffer cells on the worst failing paths
# The setup repair can string dozens of sg13g2_buf_1 on one net and then stall
# on the path through them. After R22's tree a run of 24 sat on the compare-
# select loop's worst path, about 2.8 ns of it, and removing the 11 runs of
# three or more took the loop from -1.196 to -0.811 ns on placement parasitics.
# Runs elsewhere are the repair's own buffering of long wires: removing all 99
# runs after the tree of a placement at density 0.80 took the repair from -0.193
# to -0.587 ns (R34), so only runs on the 20 worst failing endpoints' paths go.
proc saloum_remove_rebuffer_chains { {minimum 3} {endpoints 20} {method remove_buffers} } {
    set block [ord::get_db_block]
    set critical [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count $endpoints -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path points] {
            dict set critical [get_full_name [get_cells -of_objects [get_property $point pin]]] 1
        }
    }
    set names {}
    set skipped 0
    foreach inst [$block getInsts] {
        if { ![string match rebuffer* [$inst getName]] } {
            continue
        }

        # Start each run at a rebuffer cell that no other one drives
        set input [[$inst findITerm A] getNet]
        set driven_by_chain 0
        foreach iterm [$input getITerms] {
            if { [$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]] } {
                set driven_by_chain 1
            }
        }
        if { $driven_by_chain } {
            continue
        }

        # Follow the run while a rebuffer cell drives the next
        set run [list [$inst getName]]
        set current $inst
        while { 1 } {
            set next NULL
            foreach iterm [[[$current findITerm X] getNet] getITerms] {
                if { [$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]] } {
                    set next [$iterm getInst]
                }
            }
            if { $next eq "NULL" } {
                break
            }
            lappend run [$next getName]
            set current $next
        }
        if { [llength $run] < $minimum } {
            continue
        }
        set on_path 0
        foreach name $run {
            if { [dict exists $critical $name] } {
                set on_path 1
            }
        }
        if { $on_path } {
            lappend names {*}$run
        } else {
            incr skipped [llength $run]
        }
    }

    # Name the buffers, since remove_buffers without names strips every buffer
    if { [llength $names] && $method eq "merge" } {
        set names [saloum_merge_out_buffers $names]
    } elseif { [llength $names] } {
        remove_buffers {*}$names
    }
    puts "rebuffer_chains: removed [llength $names] buffers in runs of $minimum or more on the worst paths, kept $skipped in runs elsewhere"
    return [llength $names]
}

# Remove buffers by joining each one's input and output nets into a new net
# remove_buffers keeps one of the two nets and moves the other's pins onto it.
# Under an incremental global route (global_route -start_incremental, as in the
# routed repair) that stopped R37's routed repair with GRT-0703: the kept net's
# route reaches none of its new pins. A new net has no route, so the incremental
# router routes it afresh at -end_incremental. A buffer on a port's net, or one
# that is not a buffer, is left alone. Returns the names of the removed buffers.
proc saloum_merge_out_buffers { names } {
    set block [ord::get_db_block]
    set removed {}
    foreach name $names {
        set inst [$block findInst $name]
        if { $inst eq "NULL" } {
            continue
        }
        set master [$inst getMaster]
        set input [$inst findITerm A]
        set output [$inst findITerm X]
        if { ![string match sg13g2_buf_* [$master getName]] || $input eq "NULL" || $output eq "NULL" } {
            puts "rebuffer_chains: $name is not a buffer and stays"
            continue
        }
        set in_net [$input getNet]
        set out_net [$output getNet]
        if { $in_net eq "NULL" || $out_net eq "NULL"
             || [llength [$in_net getBTerms]] || [llength [$out_net getBTerms]] } {
            puts "rebuffer_chains: $name drives or takes a port's net and stays"
            continue
        }
        set net_name "[$in_net getName]_join[$inst getId]"
        while { [$block findNet $net_name] ne "NULL" || [$block findInst $net_name] ne "NULL" } {
            append net_name _
        }
        set joined [odb::dbNet_create $block $net_name]
        $joined setSigType [$in_net getSigType]
        foreach net [list $in_net $out_net] {
            foreach iterm [$net getITerms] {
                if { [$iterm getInst] eq $inst } {
                    continue
                }
                $iterm disconnect
                $iterm connect $joined
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $in_net
        odb::dbNet_destroy $out_net
        lappend removed $name
    }
    if { [llength $removed] != [llength $names] } {
        puts "rebuffer_chains: removed [llength $removed] of [llength $names] buffers"
    }
    return $removed
}

# Remove the rebuffer runs that are delay lines rather than buffered wires
# After R37's tree a run of 24 sg13g2_buf_1, each driving only the next and all
# inside 67 um, put 3 ns on the compare-select loop's worst path, and four more
# runs of 4 to 10 lay alike; neither the repair after the tree nor the one at
# global route took them out. On a copy of that tree's database, removing the
# 47 buffers of these five runs took the worst slack from -0.511 to -0.168 ns
# on placement parasitics, and a second setup repair took it to -0.056 ns
# (-0.106 ns after legalization). A run of MINIMUM or more rebuffer cells, each
# driving only the next, counts as a delay line when its cells' box is under
# SPAN um (half width plus half height) for each cell: a buffered wire spaces its
# repeaters one or two hundred um apart.
proc saloum_remove_delay_lines { {minimum 4} {span 20} } {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set names {}
    set kept 0
    foreach inst [$block getInsts] {
        if { ![string match rebuffer* [$inst getName]] } {
            continue
        }

        # Start each run at a rebuffer cell that no rebuffer cell of fanout 1 drives
        set input [[$inst findITerm A] getNet]
        set driver [$input getFirstOutput]
        if { $driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]] } {
            set loads 0
            foreach iterm [$input getITerms] {
                if { [$iterm isInputSignal] } {
                    incr loads
                }
            }
            if { $loads == 1 } {
                continue
            }
        }

        # Follow the run while each cell drives one rebuffer cell alone
        set run [list $inst]
        set current $inst
        while { 1 } {
            set loads {}
            foreach iterm [[[$current findITerm X] getNet] getITerms] {
                if { [$iterm isInputSignal] } {
                    lappend loads $iterm
                }
            }
            if { [llength $loads] != 1 || ![string match rebuffer* [[[lindex $loads 0] getInst] getName]] } {
                break
            }
            set current [[lindex $loads 0] getInst]
            lappend run $current
        }
        if { [llength $run] < $minimum } {
            continue
        }
        set xs {}
        set ys {}
        foreach cell $run {
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set box [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
        if { $box / [llength $run] < $span } {
            puts [format "rebuffer_chains: delay line of %d cells from %s inside %.0f um" \
                [llength $run] [[lindex $run 0] getName] $box]
            foreach cell $run {
                lappend names [$cell getName]
            }
        } else {
            incr kept [llength $run]
        }
    }

    # Name the buffers, since remove_buffers without names strips every buffer
    if { [llength $names] } {
        remove_buffers {*}$names
    }
    set removed 0
    foreach name $names {
        if { [$block findInst $name] eq "NULL" } {
            incr removed
        }
    }
    puts "rebuffer_chains: removed $removed of [llength $names] buffers in delay lines, kept $kept in spaced runs of $minimum or more"
    return $removed
}
