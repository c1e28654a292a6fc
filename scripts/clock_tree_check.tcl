# Clock tree check

set failures 0
proc fail {message} {
    incr ::failures
    puts "clock_tree_check: FAIL $message"
}
proc note {message} {
    puts "clock_tree_check: $message"
}
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
proc first_few {names} {
    set shown [join [lrange $names 0 4] ", "]
    if {[llength $names] > 5} {
        append shown ", ..."
    }
    return $shown
}

# Classify a cell of the clock network by its master
proc tree_role {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        return buffer
    }
    if {[regexp {^sg13g2_inv_} $master]} {
        return inverter
    }
    if {[string match sg13g2_*lgcp_* $master]} {
        return gate
    }
    return sink
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Count a net's fanout as the kit's limit does, antenna diodes aside
proc fanout_of {net} {
    set fanout 0
    foreach iterm [loads_of $net] {
        if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            incr fanout
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr fanout
        }
    }
    return $fanout
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Collect a pin's propagated clock latency at each corner
# Each value lies midway between the early and the late arrival, which takes
# out the SDC's symmetric 5% derate, as the port budgets' mean arrival does.
proc latencies {pin} {
    set early {}
    set late {}
    set ideal {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ unclocked } [$path tag]]} {
                continue
            }
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> corner clock mark kind]} {
                error "path tag at [get_full_name $pin] not understood: [$path tag]"
            }
            if {$kind eq "ideal"} {
                lappend ideal $clock
                continue
            }
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
            set key [list $clock $corner]
            if {$side eq "min"} {
                dict set early $key [expr {[dict exists $early $key] ? min($time, [dict get $early $key]) : $time}]
            } else {
                dict set late $key [expr {[dict exists $late $key] ? max($time, [dict get $late $key]) : $time}]
            }
        }
        $paths finish
    }
    set found {}
    dict for {key time} $late {
        if {[dict exists $early $key]} {
            dict set found {*}$key [expr {([dict get $early $key] + $time) / 2.0}]
        }
    }
    return [list $found [lsort -unique $ideal]]
}

proc spread {values} {
    if {![llength $values]} {
        return "none"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [format "min %.3f mean %.3f max %.3f ns" $low $mean $high]
}

proc skew {values} {
    if {![llength $values]} {
        return "none"
    }
    return [format "%.3f ns" [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

if {[catch {
    # Take the inputs from the environment
    set database [setting TREE_ODB ""]
    if {$database eq "" || ![file readable $database]} {
        error "TREE_ODB is not set to a readable database"
    }
    set constraints [setting TREE_SDC [file normalize [file join [file dirname [info script]] .. constraints saloum_det.sdc]]]
    if {![file readable $constraints]} {
        error "constraints $constraints are not readable"
    }
    set spef_slow [setting TREE_SPEF_SLOW ""]
    set spef_fast [setting TREE_SPEF_FAST ""]
    if {($spef_slow eq "") != ($spef_fast eq "")} {
        error "set both TREE_SPEF_SLOW and TREE_SPEF_FAST, or neither"
    }
    set spef [setting TREE_SPEF ""]
    if {$spef ne "" && $spef_slow ne ""} {
        error "set TREE_SPEF or the two corner files, not both"
    }

    # Read both corners' libraries as the flow and the sign-off read them: the
    # cells from the flow's platform, the SRAMs from the kit
    set kit [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
    set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
    define_corners slow fast
    foreach {corner cells macros} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
        set libraries [list $platform/lib/sg13g2_stdcell_$cells.lib]
        foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
            lappend libraries $kit/sg13g2_sram/lib/${sram}_$macros.lib
        }
        foreach library $libraries {
            if {![file readable $library]} {
                error "no Liberty file $library"
            }
            read_liberty -corner $corner $library
        }
    }

    # Read the database
    note "reading $database"
    read_db $database
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$database holds no block"
    }

    # Disconnect one pin in memory when asked, to see the check fail
    set detach [setting TREE_DETACH_PIN ""]
    if {$detach ne ""} {
        if {![regexp {^(.+)/([^/]+)$} $detach -> inst_name pin_name]} {
            error "TREE_DETACH_PIN '$detach' is not INSTANCE/PIN"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
            error "TREE_DETACH_PIN: no pin $detach"
        }
        [$inst findITerm $pin_name] disconnect
        note "disconnected $detach in memory (TREE_DETACH_PIN)"
    }

    # Load or estimate the parasitics
    source [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/setRC.tcl
    if {$spef ne ""} {
        # Scale the nominal extraction to each corner as the sign-off does
        if {![file readable $spef]} {
            error "SPEF $spef is not readable"
        }
        source [file join [file dirname [info script]] .. flow corner_rc.tcl]
        saloum_corner_spef $spef
        note "parasitics: extracted, read from $spef with each corner's capacitance scale"
    } elseif {$spef_slow ne ""} {
        foreach {corner spef} [list slow $spef_slow fast $spef_fast] {
            if {![file readable $spef]} {
                error "SPEF $spef is not readable"
            }
            read_spef -corner $corner $spef
        }
        note "parasitics: read from $spef_slow (slow) and $spef_fast (fast)"
    } elseif {[grt::have_routes]} {
        estimate_parasitics -global_routing
        note "parasitics: estimated from the global route (estimate_parasitics -global_routing), so figures are estimates"
    } else {
        estimate_parasitics -placement
        note "parasitics: estimated from placement (estimate_parasitics -placement), so figures are estimates"
    }

    # Read the constraints with the tree's propagated clocks
    # The flow's free test pins would change the case analysis, so the sign-off
    # mode's pins are held as the constraints set them outside the flow.
    set ::clock_tree_built 1
    set ::env(FLOW_MODE) 0
    set ::env(SIGNOFF_MODE) [setting SIGNOFF_MODE func]
    note "reading $constraints in mode $::env(SIGNOFF_MODE)"
    read_sdc $constraints
    sta::find_timing

    # Find the clocks and their ports
    set clocks {}
    foreach clock [sta::all_clocks] {
        set name [sta::get_name $clock]
        if {![$clock is_propagated]} {
            fail "$name is an ideal clock"
        }
        set ports {}
        foreach source [$clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                fail "$name has a source [get_full_name $source] that is no connected port"
                continue
            }
            lappend ports $bterm
        }
        dict set clocks $name $ports
    }
    foreach name {clk_core clk_csr} {
        if {![dict exists $clocks $name]} {
            fail "no clock $name in $constraints"
        }
    }

    # Walk each clock's network through buffers, inverters and clock gates
    # Every net of the network is recorded with its driver, its load count
    # and its clock; a buffer or inverter with no load is a dummy load.
    set tree_nets [dict create]
    set sink_net [dict create]
    set cell_count [dict create]
    set depths [dict create]
    dict for {name ports} $clocks {
        dict set cell_count $name {buffer 0 inverter 0 gate 0 dummy 0}
        set queue {}
        foreach bterm $ports {
            lappend queue [list [$bterm getNet] "port [$bterm getName]" 0 {}]
        }
        while {[llength $queue]} {
            set queue [lassign $queue item]
            lassign $item net driver level gates
            if {[dict exists $tree_nets $net]} {
                continue
            }
            dict set tree_nets $net [dict create clock $name driver $driver fanout [fanout_of $net] leaf 1 gates $gates]
            foreach iterm [loads_of $net] {
                set inst [$iterm getInst]
                set role [tree_role $inst]
                set next [output_net $inst]
                if {$role ne "sink" && ($next eq "NULL" || [fanout_of $next] == 0)} {
                    dict with cell_count $name {
                        incr dummy
                    }
                    continue
                }
                if {$role eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
                    set role sink
                }
                if {$role eq "sink"} {
                    dict set sink_net $iterm [list $net $name]
                    dict lappend depths $name $level
                    continue
                }
                dict with cell_count $name {
                    incr $role
                }
                dict set tree_nets $net leaf 0
                set next_gates $gates
                if {$role eq "gate"} {
                    lappend next_gates [$inst getName]
                }
                lappend queue [list $next "$role [$inst getName]" [expr {$level + 1}] $next_gates]
            }
        }
        set levels [expr {[dict exists $depths $name] ? [dict get $depths $name] : {0}}]
        dict with cell_count $name {
            note "$name network: $buffer buffers, $inverter inverters, $gate clock gates, $dummy dummy loads,\
                [tcl::mathfunc::min {*}$levels] to [tcl::mathfunc::max {*}$levels] cells deep"
        }
    }

    # Check the fanout of every driver in the clock networks
    set crowded {}
    set largest 0
    dict for {net record} $tree_nets {
        set fanout [dict get $record fanout]
        set largest [expr {max($largest, $fanout)}]
        if {$fanout > 8} {
            lappend crowded "[dict get $record driver] drives $fanout"
        }
    }
    note "[dict size $tree_nets] clock nets, largest fanout $largest"
    if {[llength $crowded]} {
        fail "clock drivers with more than 8 loads ([llength $crowded]): [first_few $crowded]"
    }

    # Find the register and macro clock pins
    set sta_pins [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        dict set sta_pins [sta::sta_to_db_pin $pin] $pin
    }
    set register_pins {}
    dict for {iterm pin} $sta_pins {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            lappend register_pins $iterm
        }
    }
    set macros {}
    set macro_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        lappend macros $inst
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "CLOCK"} {
                continue
            }
            if {![string match *BIST* [$mterm getName]]} {
                lappend macro_pins $iterm
                continue
            }

            # Check that the BIST clock is tied
            set tied 0
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                fail "[pin_name $iterm] is not tied"
            }
        }
    }
    note "[llength $macros] macros with [llength $macro_pins] clock pins, [llength $register_pins] register clock pins"
    if {[llength $macro_pins] != 14} {
        fail "found [llength $macro_pins] macro clock pins, expected 14"
    }

    # Measure every sink's latency and check that a propagated clock reaches it
    set figures [dict create]
    set unclocked {}
    set ideal_pins {}
    set off_tree {}
    foreach {kind pins} [list register $register_pins macro $macro_pins] {
        foreach iterm $pins {
            set label [pin_name $iterm]
            if {![dict exists $sta_pins $iterm]} {
                lappend unclocked "$label (no timing view)"
                continue
            }
            lassign [latencies [dict get $sta_pins $iterm]] found ideal
            if {[llength $ideal]} {
                lappend ideal_pins $label
            }
            if {![dict size $found]} {
                lappend unclocked $label
                continue
            }
            foreach corner {slow fast} {
                set clocked 0
                dict for {clock times} $found {
                    if {[dict exists $times $corner]} {
                        dict lappend figures [list $clock $corner $kind] [dict get $times $corner]
                        set clocked 1
                    }
                }
                if {!$clocked} {
                    lappend unclocked "$label ($corner)"
                }
            }
            if {![dict exists $sink_net $iterm]} {
                lappend off_tree $label
            }
        }
    }
    if {[llength $unclocked]} {
        fail "sinks reached by no propagated clock ([llength $unclocked]): [first_few $unclocked]"
    }
    if {[llength $ideal_pins]} {
        fail "sinks that see an ideal clock ([llength $ideal_pins]): [first_few $ideal_pins]"
    }
    if {[llength $off_tree]} {
        fail "clocked sinks not reached through buffers, inverters and clock gates ([llength $off_tree]): [first_few $off_tree]"
    }

    # Report sinks, insertion delay and skew by clock and corner
    # No limit is set for skew or insertion delay, so they are reported only.
    foreach clock [dict keys $clocks] {
        foreach corner {slow fast} {
            set registers {}
            set macro_times {}
            if {[dict exists $figures [list $clock $corner register]]} {
                set registers [dict get $figures [list $clock $corner register]]
            }
            if {[dict exists $figures [list $clock $corner macro]]} {
                set macro_times [dict get $figures [list $clock $corner macro]]
            }
            note "$clock $corner: [llength $registers] register sinks, [llength $macro_times] macro clock sinks"
            note "  insertion at registers: [spread $registers]"
            note "  insertion at macros:    [spread $macro_times]"
            note "  skew: registers [skew $registers], macros [skew $macro_times], both [skew [concat $registers $macro_times]]"
        }
    }

    # Report the skew among the compare-select loop's registers
    # The loop's paths launch and capture inside acs_array, so the spread of
    # its registers' latencies bounds the skew that any of its paths sees.
    set loop_pattern [setting TREE_LOOP_PATTERN u_acs*]
    set loop_times [dict create]
    foreach iterm $register_pins {
        if {![string match $loop_pattern [[$iterm getInst] getName]]} {
            continue
        }
        lassign [latencies [dict get $sta_pins $iterm]] found ideal
        dict for {clock times} $found {
            dict for {corner time} $times {
                dict lappend loop_times $corner $time
            }
        }
    }
    if {![dict size $loop_times]} {
        fail "no register matches the loop pattern $loop_pattern"
    }
    dict for {corner times} $loop_times {
        note "loop registers ($loop_pattern) $corner: [llength $times] sinks, insertion [spread $times], skew [skew $times]"
    }

    # Check that each two-port macro's clock pins share a leaf buffer
    foreach inst $macros {
        set pair [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]]
        if {"NULL" in $pair} {
            continue
        }
        set nets [lmap iterm $pair {$iterm getNet}]
        set where {}
        foreach name {A_CLK B_CLK} net $nets {
            if {[dict exists $tree_nets $net]} {
                lappend where "$name on [$net getName] from [dict get $tree_nets $net driver]"
            } else {
                lappend where "$name on no clock net"
            }
        }
        set net [lindex $nets 0]
        if {$net eq [lindex $nets 1] && [dict exists $tree_nets $net] && [lindex [dict get $tree_nets $net driver] 0] in {buffer inverter}} {
            note "[$inst getName]: A_CLK and B_CLK share [$net getName] from [dict get $tree_nets $net driver]"
        } else {
            fail "[$inst getName]: A_CLK and B_CLK do not share a leaf buffer ([join $where {; }])"
        }
    }

    # Check that the spare flops hang on leaves of their own clock's tree
    # The csr group's flop is on clk_csr, every other spare flop on clk_core.
    # A respin connects spare flops without moving their clock pins, so a used
    # spare is held to the same rule.
    set spare_flops {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
            lappend spare_flops $inst
        }
    }
    if {![llength $spare_flops]} {
        fail "no spare flop found"
    }
    set spare_clocks {}
    foreach inst $spare_flops {
        set expected [expr {[string match spare_csr_* [$inst getName]] ? "clk_csr" : "clk_core"}]
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || ![dict exists $tree_nets $net]} {
            fail "spare flop [$inst getName] has its clock pin on no clock net"
            continue
        }
        set record [dict get $tree_nets $net]
        set driver [dict get $record driver]
        set where "[$net getName] from $driver"
        if {[llength [dict get $record gates]]} {
            append where ", gated by [join [dict get $record gates] {, }]"
        }
        if {[dict get $record clock] ne $expected || [lindex $driver 0] ni {buffer inverter} || ![dict get $record leaf]} {
            fail "spare flop [$inst getName] is not on a leaf of the $expected tree ($where, [dict get $record clock])"
        } else {
            note "spare flop [$inst getName] on $where ($expected)"
            lappend spare_clocks $expected
        }
    }
    foreach name {clk_core clk_csr} {
        if {$name ni $spare_clocks} {
            fail "no spare flop on a leaf of the $name tree"
        }
    }
} message]} {
    fail "check stopped: $message"
}

if {$failures} {
    puts "clock tree check: $failures [expr {$failures == 1 ? "failure" : "failures"}]"
    exit 1
}
puts "clock tree check: passed"
