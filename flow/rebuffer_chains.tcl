# Repair buffer chains

# Remove the runs of three or more rebuffer cells on the worst failing paths
# The setup repair can string dozens of sg13g2_buf_1 on one net and then stall
# on the path through them. After R22's tree a run of 24 sat on the compare-
# select loop's worst path, about 2.8 ns of it, and removing the 11 runs of
# three or more took the loop from -1.196 to -0.811 ns on placement parasitics.
# Runs elsewhere are the repair's own buffering of long wires: removing all 99
# runs after the tree of a placement at density 0.80 took the repair from -0.193
# to -0.587 ns (R34), so only runs on the 20 worst failing endpoints' paths go.
proc saloum_remove_rebuffer_chains { {minimum 3} {endpoints 20} } {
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
    if { [llength $names] } {
        remove_buffers {*}$names
    }
    puts "rebuffer_chains: removed [llength $names] buffers in runs of $minimum or more on the worst paths, kept $skipped in runs elsewhere"
    return [llength $names]
}
