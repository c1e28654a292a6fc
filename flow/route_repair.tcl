# Repair on the routed database
#
# Sourced ahead of filler placement, on the detailed route's database. It
# extracts the routed wires as the sign-off does, repairs design rules, setup
# and hold on those parasitics, legalizes only the cells that the repair added
# or resized, routes the nets that changed again, and extracts once more. It
# then repairs setup again from that extraction (SALOUM_ROUTE_TIMING_ROUNDS),
# resizes or buffers the drivers that the last extraction finds over their
# slew or capacitance limits, in at most two rounds, each routed and extracted
# again, routes again any net that the extraction gives in pieces, and reports
# what is left. Ahead of the buffer rounds, useful_skew.tcl moves the clock
# pins of the flip-flops that launch the failing setup paths up the tree; at
# the end, after cluster_restore.tcl, capture_skew.tcl gives the clock buffers
# above the flip-flops that capture them weaker sizes.
#
# Each corner reads the extraction with the sign-off's capacitance scale
# (corner_rc.tcl). Nets that the repair changes get placement estimates, at the
# same scale, until they are routed; every other net keeps its extracted
# parasitics. The extraction leaves the metal fill out, as the sign-off's does:
# on R13's final database it gave the same net capacitance with and without the
# fill, so the repair runs before the fill stage.

proc saloum_rr_stamp { message } {
    puts "route_repair.tcl: [clock format [clock seconds] -format %H:%M:%S] $message"
}

# Extract a written database in a session of its own
# OpenRCX rewrites the wires that it extracts, and the detailed router then
# stopped on diagonal segments (DRT-1010, R22), so the database that is
# repaired and routed is never extracted itself. extract_spef.tcl sets the
# kit's cut resistances and rules as the sign-off configures them.
proc saloum_rr_extract { database spef } {
    set ::env(SALOUM_EXTRACT_DB) $database
    set ::env(SALOUM_EXTRACT_SPEF) $spef
    exec openroad -no_init -exit -threads $::env(NUM_CORES) \
        [file join $::env(SALOUM_FLOW) extract_spef.tcl] >& [file rootname $spef].log
    saloum_corner_spef $spef
}

proc saloum_rr_report { label } {
    saloum_rr_stamp "$label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -violators -max_count 20
}

# Nets whose extraction comes out in pieces
# The detailed router can write a net's wire as trees that meet in the layout
# only where one ends on another's middle. The extraction then gives the net
# two unjoined parts and leaves some of its pins without parasitics, though
# the layout joins them: so it did on R48's route for the spare tie net
# spare_g431_low_0, and the sign-off's parasitics check failed. The static
# timing's annotation report names such a net's driver.
proc saloum_rr_split_nets { } {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if { ![regexp -line {^Found (\d+) partially unannotated drivers\.$} $text -> count] } {
        error "route_repair.tcl: the annotation report has no count of partially annotated drivers"
    }
    set nets {}
    set in_list 0
    foreach line [split $text "\n"] {
        if { [regexp {^Found \d+ partially unannotated drivers\.$} $line] } {
            set in_list 1
            continue
        }
        if { !$in_list || ![regexp {^ (\S.*)$} $line -> driver] } {
            continue
        }
        set pin [get_pins -quiet $driver]
        if { [llength $pin] != 1 } {
            error "route_repair.tcl: no single pin $driver for a partially annotated driver"
        }
        set net [get_nets -of_objects $pin]
        if { [llength $net] != 1 } {
            error "route_repair.tcl: no net on the partially annotated driver $driver"
        }
        lappend nets [get_full_name $net]
    }
    if { [llength $nets] != $count } {
        error "route_repair.tcl: the annotation report counts $count partially annotated drivers and names [llength $nets]"
    }
    saloum_rr_stamp "[llength $nets] nets extract in pieces: $nets"
    return $nets
}

# Signature of every instance: master, origin, orientation and connections
proc saloum_rr_signatures { } {
    set signatures [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if { $net ne "NULL" && ![$net isSpecial] } {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set signatures [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] $pins]
    }
    return $signatures
}

source [file join $::env(SALOUM_FLOW) corner_rc.tcl]

set block [ord::get_db_block]
set rr_dir $::env(RESULTS_DIR)
source $::env(SALOUM_FLOW)/rebuffer_chains.tcl

# The names among these that are still instances (the repair may take buffers out)
proc saloum_rr_existing { names } {
    set block [ord::get_db_block]
    set existing {}
    foreach name $names {
        if { [$block findInst $name] ne "NULL" } {
            lappend existing $name
        }
    }
    return $existing
}

# Rename nets that share a name with an instance
# A Verilog netlist cannot hold both, and R22's tree gave its leaf buffers'
# nets the buffers' own names. A net's name has no shape, so routing is kept.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if { [$block findInst $name] ne "NULL" } {
        if { [$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net] } {
            error "route_repair.tcl: net $name shares its name with an instance and cannot be renamed"
        }
        incr renamed
    }
}
saloum_rr_stamp "renamed $renamed nets that shared a name with an instance"

# Read the constraints again: the flow's written copy has lost the derates
set ::clock_tree_built 1
read_sdc $::env(SALOUM_SDC)
set_propagated_clock [all_clocks]

# Extract, then let the repair estimate only the nets that it changes
saloum_rr_stamp "extraction"
saloum_corner_rc
estimate_parasitics -placement
write_db $rr_dir/5_2_route_repair_start.odb
saloum_rr_extract $rr_dir/5_2_route_repair_start.odb $rr_dir/5_2_route_repair_before.spef
saloum_rr_report "routed, before repair"
set split_nets [saloum_rr_split_nets]

set before [saloum_rr_signatures]
source $::env(SALOUM_FLOW)/route_layers.tcl
global_route -start_incremental
set footprint {}
if { [info exists ::env(MATCH_CELL_FOOTPRINT)] && $::env(MATCH_CELL_FOOTPRINT) } {
    set footprint -match_cell_footprint
}

# Hold the routed placement: only cells that the repair adds or resizes move
foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
    }
}

saloum_rr_stamp "repair_design"
repair_design -verbose {*}$footprint

# Buffer every driver that still violates on the extracted parasitics
# repair_design places its repeaters on a Steiner tree of the net's pins, which
# crosses the SRAMs that the router must go round, so it finds these nets short
# and leaves them. In R22 the xnor2_1 driving u_mf_b.write_c0[22] saw 312 fF
# and 3.98 ns on its 1208 um route round an alignment SRAM, where the Steiner
# tree gave 41 fF over 197 um. A buf_4 at the driver takes the whole route
# within its own limits (1.2 pF).
proc saloum_rr_violating_drivers { } {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -max_count 100000
    set text [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $text "\n"] {
        if { ![string match "*VIOLATED*" $line] } {
            continue
        }
        if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} [string trim $line] -> name] } {
            error "route_repair.tcl: cannot read the check line '$line'"
        }
        set pin [sta::find_pin $name]
        if { $pin eq "NULL" } {
            saloum_rr_stamp "skipped $name: not a cell pin"
            continue
        }
        set net [get_nets -of_objects $pin]
        set driver {}
        foreach other [get_pins -of_objects $net] {
            if { [get_property $other direction] eq "output" } {
                lappend driver $other
            }
        }
        if { [llength $driver] != 1 } {
            saloum_rr_stamp "skipped $name: its net has [llength $driver] cell drivers"
            continue
        }
        dict set drivers [get_full_name $driver] $driver
    }
    return $drivers
}

set route_buffer_cell sg13g2_buf_4

# Insert a buffer at each driver that violates, and return the buffers' names
proc saloum_rr_buffer_drivers { buffer_cell buffer_name } {
    set block [ord::get_db_block]
    set buffers {}
    dict for {name driver} [saloum_rr_violating_drivers] {
        set iterm [sta::sta_to_db_pin $driver]
        set db_net [$iterm getNet]
        if { [$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch] || [[$iterm getInst] isDoNotTouch] } {
            saloum_rr_stamp "skipped $name: [$db_net getSigType] net, or dont_touch"
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        set buffer [insert_buffer -net [get_nets -of_objects $driver] -buffer_cell $buffer_cell \
            -location [list $x $y] -buffer_name $buffer_name]
        lappend buffers [get_full_name $buffer]
        saloum_rr_stamp "[get_full_name $buffer] at $name ($x $y)"
    }
    saloum_rr_stamp "[llength $buffers] $buffer_cell at drivers that violate on the extracted parasitics"
    return $buffers
}

# Give each driver that violates its next stronger size, where the library has one
# The buffer round uses this ahead of buffering. In R44 it put a buf_4 at
# u_align_b.capture_c0_q[24]$_DFF_P_/Q (320 fF against 300), whose net runs
# round an alignment SRAM. The router joined the buffer's output through Metal4
# to the Metal3 wire that starts at write_c0_q[24]/SCD beside it, so about 600 um
# of Metal3 lost the driver's diffusion: a cumulative ratio of 535 against 200.
# Each of four antenna repairs put a diode 37 um away, joined the same way, and
# the stage stopped. Before the buffer the flip-flop had driven that wire from
# beside the scan input, and the net met the rule. A stronger size keeps the
# driver on the wire (sdfrbpq_2 takes 0.6 pF).
proc saloum_rr_resize_drivers { } {
    set resized {}
    dict for {name driver} [saloum_rr_violating_drivers] {
        set iterm [sta::sta_to_db_pin $driver]
        set inst [$iterm getInst]
        set db_net [$iterm getNet]
        if { [$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch] || [$inst isDoNotTouch] } {
            continue
        }
        set cell [[$inst getMaster] getName]
        if { ![regexp {^(.*_)([0-9]+)$} $cell -> stem size] } {
            continue
        }
        set stronger {}
        foreach candidate {2 4 8 16} {
            if { $candidate > $size && [llength [get_lib_cells -quiet $stem$candidate]] > 0 } {
                set stronger $stem$candidate
                break
            }
        }
        if { $stronger eq "" } {
            continue
        }
        replace_cell [$inst getName] $stronger
        lappend resized [$inst getName]
        saloum_rr_stamp "resized the driver of $name from $cell to $stronger"
    }
    saloum_rr_stamp "[llength $resized] drivers that violate resized"
    return $resized
}

# Weak drivers of long nets on the failing setup paths
# repair_timing leaves them. On R31's routed database the worst path (-0.703 ns)
# ran through an sg13g2_nand3_1, which has no stronger size, driving 83 fF over
# 320 um to a buffer beside the capturing register, one stage of 0.944 ns, and
# the worst paths of its 576 failing endpoints held 34 such drivers. A buffer
# at the driver takes the wire. The worst path to each failing endpoint is read
# stage by stage: a logic cell or buffer of drive 1 or 2 whose stage takes more
# than 0.4 ns into more than 40 fF, or a flip-flop whose stage takes more than
# 0.55 ns into more than 100 fF (its clock-to-output alone is about 0.35 ns).
proc saloum_rr_slow_stage_drivers { } {
    sta::redirect_string_begin
    report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0 -fields {fanout cap slew} -format full -digits 4
    set text [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $text "\n"] {
        # fanout, load (pF), slew, delay, time, edge, pin, (cell)
        set words [regexp -inline -all {\S+} $line]
        if { [llength $words] != 8 || ![string is integer -strict [lindex $words 0]]
             || ![string is double -strict [lindex $words 1]]
             || ![string is double -strict [lindex $words 3]] } {
            continue
        }
        set load [lindex $words 1]
        set delay [lindex $words 3]
        set pin [lindex $words 6]
        set cell [string trim [lindex $words 7] "()"]
        if { [regexp {^sg13g2_s?dfr} $cell] } {
            set slow [expr {$delay > 0.55 && $load > 0.1}]
        } elseif { [regexp {^sg13g2_(lgcp|dl[hl]|buf_(4|8|16)$|inv_(4|8|16)$)} $cell] } {
            set slow 0
        } else {
            set slow [expr {[regexp {_[12]$} $cell] && $delay > 0.4 && $load > 0.04}]
        }
        if { $slow } {
            dict set drivers $pin [list $cell $load $delay]
        }
    }
    return $drivers
}
set route_buffers [saloum_rr_buffer_drivers $route_buffer_cell route_repair_buffer]

# Buffer the slow stages, reading the paths again after each pass, since the
# next worst path can hold other such drivers: on a copy of R31's routed
# database a first pass put 40 buffers and took the estimate from -0.703 to
# -0.487 ns, and a second found 4 more.
proc saloum_rr_buffer_slow_stages { buffer_cell buffer_name } {
    set block [ord::get_db_block]
    set buffers {}
    for {set pass 1} {$pass <= 3} {incr pass} {
        set slow_stages [saloum_rr_slow_stage_drivers]
        set inserted 0
        dict for {name info} $slow_stages {
            set pin [sta::find_pin $name]
            if { $pin eq "NULL" } {
                error "route_repair.tcl: cannot find the pin $name of a slow stage"
            }
            set iterm [sta::sta_to_db_pin $pin]
            set db_net [$iterm getNet]
            if { [$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch] || [[$iterm getInst] isDoNotTouch] } {
                saloum_rr_stamp "skipped $name: [$db_net getSigType] net, or dont_touch"
                continue
            }
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
            set buffer [insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $buffer_cell \
                -location [list $x $y] -buffer_name $buffer_name]
            lappend buffers [get_full_name $buffer]
            incr inserted
            saloum_rr_stamp "[get_full_name $buffer] at $name, [lindex $info 0], [lindex $info 1] pF, [lindex $info 2] ns"
        }
        saloum_rr_stamp "slow-stage pass $pass: $inserted $buffer_cell at weak drivers on failing paths"
        report_worst_slack -max -digits 3
        if { $inserted == 0 } {
            break
        }
    }
    saloum_rr_stamp "[llength $buffers] $buffer_cell at weak drivers of slow stages on failing paths"
    return $buffers
}
lappend route_buffers {*}[saloum_rr_buffer_slow_stages $route_buffer_cell route_stage_buffer]

# Keep the new buffers through the timing repair
# The buffered nets now have placement estimates, on which repair_timing would
# find the buffers needless and remove them.
if { [llength [saloum_rr_existing $route_buffers]] > 0 } {
    set_dont_touch [get_cells [saloum_rr_existing $route_buffers]]
}

saloum_rr_stamp "repair_timing -setup"
repair_timing -setup -setup_margin $::env(SALOUM_ROUTE_SETUP_MARGIN) \
    -repair_tns $::env(SALOUM_ROUTE_REPAIR_TNS) {*}$footprint -verbose
# The runs go by joining nets (saloum_merge_out_buffers): remove_buffers under
# the incremental global route stopped R37's repair with GRT-0703.
if { [saloum_remove_rebuffer_chains 3 20 merge] } {
    repair_timing -setup -setup_margin $::env(SALOUM_ROUTE_SETUP_MARGIN) -repair_tns 0 -skip_buffering -max_passes 500 {*}$footprint -verbose
}
saloum_rr_stamp "repair_timing -hold"
repair_timing -hold -hold_margin $::env(SALOUM_ROUTE_HOLD_MARGIN) {*}$footprint -verbose
if { [llength [saloum_rr_existing $route_buffers]] > 0 } {
    unset_dont_touch [get_cells [saloum_rr_existing $route_buffers]]
}
saloum_rr_report "repaired, changed nets estimated"

# Legalize the new and resized cells around the others
# A resized cell keeps its lock and may now overlap a neighbour, so it is freed
# before legalization. A cell whose connections alone changed stays locked: a
# buffer at a driver's output sits on the driver, and legalization moved the
# driver instead, by up to 76 um on a copy of R22's routed database.
proc saloum_rr_legalize { before } {
    set block [ord::get_db_block]
    set after [saloum_rr_signatures]
    dict for {name signature} $after {
        if { [dict exists $before $name]
             && [lindex [dict get $before $name] 0] eq [lindex $signature 0] } {
            continue
        }
        set inst [$block findInst $name]
        if { [$inst getPlacementStatus] eq "LOCKED" } {
            $inst setPlacementStatus PLACED
        }
    }
    # Where the setup repair put its new buffers, before legalization
    # Those at drivers over slew or load are left out of this.
    set placed_at [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if { [dict exists $before $name] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]
             || ![regexp {^(route_stage_buffer|route_round[0-9]+_buffer|rebuffer|split)} $name] } {
            continue
        }
        dict set placed_at $name [$inst getLocation]
    }
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    check_placement -verbose

    # Take out the new buffers that legalization moved far from where the repair
    # estimated them
    # In R39 the rows around the survivor banks' drivers were full, and
    # legalization moved the repair's buffers across a bank, 137 to 335 um from
    # the drivers that they were to relieve; each routed extraction then read
    # the path 1.7 to 2.2 ns worse than the repair's estimate.
    set reach [expr { $::env(SALOUM_ROUTE_BUFFER_REACH) * [$block getDbUnitsPerMicron] }]
    set far {}
    dict for {name location} $placed_at {
        set inst [$block findInst $name]
        if { $inst eq "NULL" } {
            continue
        }
        lassign $location x0 y0
        lassign [$inst getLocation] x1 y1
        if { abs($x1 - $x0) + abs($y1 - $y0) > $reach } {
            lappend far $name
        }
    }
    if { [llength $far] } {
        set removed [saloum_merge_out_buffers $far]
        saloum_rr_stamp "removed [llength $removed] of [dict size $placed_at] new setup buffers that legalization moved over $::env(SALOUM_ROUTE_BUFFER_REACH) um"
    } else {
        saloum_rr_stamp "legalization moved none of [dict size $placed_at] new setup buffers over $::env(SALOUM_ROUTE_BUFFER_REACH) um"
    }
    foreach inst [$block getInsts] {
        if { [$inst getPlacementStatus] eq "LOCKED" } {
            $inst setPlacementStatus PLACED
        }
    }
    global_connect
}

# Remove the wires of every net that a changed instance touches
proc saloum_rr_unroute_changed { before {extra_nets {}} } {
    set block [ord::get_db_block]
    set after [saloum_rr_signatures]
    set changed_nets [dict create]
    set changed_insts 0
    dict for {name signature} $after {
        if { [dict exists $before $name] && [dict get $before $name] eq $signature } {
            continue
        }
        incr changed_insts
        foreach {pin net} [lindex $signature 3] {
            dict set changed_nets $net 1
        }
    }
    dict for {name signature} $before {
        if { ![dict exists $after $name] } {
            incr changed_insts
            foreach {pin net} [lindex $signature 3] {
                dict set changed_nets $net 1
            }
        }
    }
    foreach net $extra_nets {
        dict set changed_nets $net 1
    }
    set rerouted 0
    foreach name [dict keys $changed_nets] {
        set net [$block findNet $name]
        if { $net eq "NULL" } {
            continue
        }
        set wire [$net getWire]
        if { $wire ne "NULL" } {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    saloum_rr_stamp "$changed_insts instances changed, $rerouted nets to route again"
}

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_repair_drc.rpt -verbose 1]
if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
    lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# Route again with the net of a pin that lost its access point unrouted
# An incremental detailed route can stop with DRT-1231 on a pin of a net that
# the repair did not touch, and routes once that net's wire is removed too.
proc saloum_rr_detailed_route { drt_args } {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        if { ![catch { detailed_route {*}$drt_args } message] } {
            return
        }
        if { $attempt == 4 || ![regexp {Pin (\S+)/(\S+) does not have access point} $message -> inst_name pin_name] } {
            error $message
        }
        set inst [$block findInst $inst_name]
        if { $inst eq "NULL" } {
            error $message
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
                odb::dbWire_destroy [$net getWire]
                saloum_rr_stamp "DRT-1231 at $inst_name/$pin_name: removed the wire of [$net getName]"
            }
        }
    }
}

# Route the changed nets, then repair antennas until none is left
# Each round's diodes move the routes of the nets beside them, which can break
# the rule again elsewhere. The router's first passes rerun in every round
# (about 20 minutes here), so the rounds are bounded.
proc saloum_rr_route { drt_args } {
    global_route -end_incremental
    saloum_rr_stamp "detailed route of the changed nets"
    saloum_rr_detailed_route $drt_args
    set antenna_rounds 4
    for {set round 1} {1} {incr round} {
        set violations [check_antennas -report_file $::env(REPORTS_DIR)/route_repair_antennas.log]
        saloum_rr_stamp "antenna check $round: $violations nets violate"
        if { $violations == 0 } {
            break
        }
        if { $round > $antenna_rounds } {
            error "route_repair.tcl: $violations antenna violations left after $antenna_rounds rounds of repair"
        }
        repair_antennas -ratio_margin 20
        saloum_rr_detailed_route $drt_args
    }
    if { ![design_is_routed] } {
        error "route_repair.tcl: the design has unrouted nets after the repair"
    }
}

saloum_rr_legalize $before
saloum_rr_unroute_changed $before $split_nets
saloum_rr_route $drt_args

write_db $rr_dir/5_2_route_repair.odb

# Report on a fresh extraction
estimate_parasitics -placement
saloum_rr_extract $rr_dir/5_2_route_repair.odb $rr_dir/5_2_route_repair_after.spef
saloum_rr_report "repaired and routed"

# Repair setup again from the routed repair's own extraction
# The changed nets' placement estimates run short: R33's repair read -0.337 ns
# on them and -0.465 ns once its routes were extracted. Each round starts from
# the last extraction, buffers the slow stages, repairs, routes the changed
# nets and extracts again. On a copy of R33's routed database one round took
# the extraction from -0.430 to -0.309 ns in 10 minutes (R36).
for {set round 1} {$round <= $::env(SALOUM_ROUTE_TIMING_ROUNDS)} {incr round} {
    set worst [sta::worst_slack -max]
    if { $worst >= 0 } {
        saloum_rr_stamp "timing round $round: setup met ([format %.3f $worst] ns)"
        break
    }
    set before [saloum_rr_signatures]
    global_route -start_incremental
    foreach inst [$block getInsts] {
        if { [$inst getPlacementStatus] eq "PLACED" } {
            $inst setPlacementStatus LOCKED
        }
    }
    lappend route_buffers {*}[saloum_rr_buffer_slow_stages $route_buffer_cell route_round${round}_buffer]
    if { [llength [saloum_rr_existing $route_buffers]] > 0 } {
        set_dont_touch [get_cells [saloum_rr_existing $route_buffers]]
    }
    saloum_rr_stamp "timing round $round: repair_timing -setup"
    repair_timing -setup -setup_margin $::env(SALOUM_ROUTE_SETUP_MARGIN) \
        -repair_tns $::env(SALOUM_ROUTE_REPAIR_TNS) {*}$footprint -verbose
    repair_timing -hold -hold_margin $::env(SALOUM_ROUTE_HOLD_MARGIN) {*}$footprint -verbose
    if { [llength [saloum_rr_existing $route_buffers]] > 0 } {
        unset_dont_touch [get_cells [saloum_rr_existing $route_buffers]]
    }
    saloum_rr_report "timing round $round, changed nets estimated"
    saloum_rr_legalize $before
    saloum_rr_unroute_changed $before
    saloum_rr_route $drt_args
    write_db $rr_dir/5_2_route_repair.odb
    estimate_parasitics -placement
    saloum_rr_extract $rr_dir/5_2_route_repair.odb $rr_dir/5_2_route_repair_after.spef
    saloum_rr_report "timing round $round, routed"
}

# Move the clock pins of the flip-flops that launch the failing setup paths
# up the tree, then repair hold, route and extract again (useful_skew.tcl)
source $::env(SALOUM_FLOW)/useful_skew.tcl

# Resize or buffer the drivers that still violate after the incremental route
# The route of a changed net can run longer than its placement estimate: R30
# read two pins over slew (wire28113/A at 2.603 ns) and two over capacitance
# (u_align_b.capture_c0_q[22]/Q at 309.5 fF) on this extraction, none of them
# on the one before the repair. Each round gives the drivers that violate
# their next stronger size where there is one (saloum_rr_resize_drivers),
# buffers the rest, legalizes and routes them as above, and extracts again;
# the rounds are bounded, and what is left is reported for the sign-off to
# judge.
set buffer_rounds 2
for {set round 1} {$round <= $buffer_rounds} {incr round} {
    if { [dict size [saloum_rr_violating_drivers]] == 0 } {
        saloum_rr_stamp "buffer round $round: no driver violates"
        break
    }
    set before [saloum_rr_signatures]
    global_route -start_incremental
    foreach inst [$block getInsts] {
        if { [$inst getPlacementStatus] eq "PLACED" } {
            $inst setPlacementStatus LOCKED
        }
    }
    saloum_rr_resize_drivers
    set round_buffers [saloum_rr_buffer_drivers $route_buffer_cell route_repair_buffer_r$round]
    lappend route_buffers {*}$round_buffers
    saloum_rr_legalize $before
    saloum_rr_unroute_changed $before
    saloum_rr_route $drt_args
    write_db $rr_dir/5_2_route_repair.odb
    estimate_parasitics -placement
    saloum_rr_extract $rr_dir/5_2_route_repair.odb $rr_dir/5_2_route_repair_after.spef
    saloum_rr_report "buffer round $round, routed"
}

# Route again any net that the last extraction still gives in pieces
# Its wire is removed and routed alone from its guide; each round is routed
# and extracted again, and what is left is reported for the sign-off to judge.
set split_rounds 2
for {set round 1} {$round <= $split_rounds} {incr round} {
    set split_nets [saloum_rr_split_nets]
    if { [llength $split_nets] == 0 } {
        break
    }
    set before [saloum_rr_signatures]
    global_route -start_incremental
    saloum_rr_unroute_changed $before $split_nets
    saloum_rr_route $drt_args
    write_db $rr_dir/5_2_route_repair.odb
    estimate_parasitics -placement
    saloum_rr_extract $rr_dir/5_2_route_repair.odb $rr_dir/5_2_route_repair_after.spef
    saloum_rr_report "split net round $round, routed"
    if { $round == $split_rounds } {
        set split_nets [saloum_rr_split_nets]
        if { [llength $split_nets] > 0 } {
            saloum_rr_stamp "[llength $split_nets] nets still extract in pieces after $split_rounds rounds"
        }
    }
}

# Bring the rounding cluster back beside the truncation register, then route
# and extract again (cluster_restore.tcl)
source $::env(SALOUM_FLOW)/cluster_restore.tcl

# Clock the registers that capture the failing setup paths later by weaker
# buffers above them, then route and extract again (capture_skew.tcl)
source $::env(SALOUM_FLOW)/capture_skew.tcl

# Report setup and hold through the buffers at the drivers
if { [llength [saloum_rr_existing $route_buffers]] > 0 } {
    set outputs [get_pins -of_objects [get_cells [saloum_rr_existing $route_buffers]] -filter "direction == output"]
    report_checks -through $outputs -path_delay max -format end \
        -group_path_count 200 -endpoint_path_count 1 -digits 3
    report_checks -through $outputs -path_delay min -format end \
        -group_path_count 200 -endpoint_path_count 1 -digits 3
}
