# Timing repair after the clock tree

# Put each two-port macro's clocks on one leaf
# The tree builder may hang A_CLK behind a balancing buffer while B_CLK stays on
# the leaf, and the plan keeps both ports of a macro on one leaf net.
set block [ord::get_db_block]
foreach macro [$block getInsts] {
    if {![string match RM_IHPSG13_2P_* [[$macro getMaster] getName]]} {
        continue
    }
    set a_clock [$macro findITerm A_CLK]
    set b_clock [$macro findITerm B_CLK]
    set leaf [$b_clock getNet]
    set old [$a_clock getNet]
    if {$old eq $leaf} {
        continue
    }
    $a_clock disconnect
    $a_clock connect $leaf
    puts "post_cts: [$macro getName]/A_CLK moved from [$old getName] to [$leaf getName]"
    set loads [lsearch -all -inline -not [lmap iterm [$old getITerms] {$iterm getIoType}] OUTPUT]
    if {[llength $loads] == 0} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            puts "post_cts: removed [$driver getName], which drove nothing else"
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old
    }
}

# Give the registers on the tree's upper nets a leaf buffer of their own
# The tree builder hangs a few registers on a net that also drives the next
# level's buffers. Such a net spans hundreds of um, round a macro at path B's
# pair, and in R13 five of these registers had clock slews of 177 to 216 ps at
# the typical corner against the 150 ps limit. A buffer at the registers puts
# them on a short leaf net, one level down, like the registers round them.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set added 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver NULL
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
            continue
        }
        if {[string match clkbuf_* [$inst getName]]} {
            incr buffers
        } elseif {![string match clkload* [$inst getName]]
                  && ![string match *lgcp* [[$inst getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]] || $buffers == 0 || [llength $sinks] == 0} {
        continue
    }
    set x 0
    set y 0
    foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set name saloum_clkleaf_$added
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf
    }
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    puts "post_cts: $name drives [llength $sinks] registers taken from [$net getName]"
    incr added
}
puts "post_cts: $added leaf buffers added for registers on upper tree nets"

# Read the constraints again against the built tree
# Port budgets count from the mean clock arrival at the registers, which exists
# only now; the flow's own copy of the constraints has lost it.
set ::clock_tree_built 1
read_sdc $::env(SALOUM_SDC)
source [file join $::env(SALOUM_FLOW) corner_rc.tcl]
saloum_corner_rc
estimate_parasitics -placement

# Balance the compare-select loop's sub-tree against the rest of clk_core
source [file join $::env(SALOUM_FLOW) loop_clock_balance.tcl]
saloum_loop_clock_balance

# Repair setup, then hold, then legalize
# This is the flow's only hold repair (see global_route.tcl). A margin of
# 0.3 ns here had 7,799 endpoints to repair and grew the area by 5.2% before
# it was stopped (R12), so the margin stays at 0.1 ns.
set footprint {}
if { [info exists ::env(MATCH_CELL_FOOTPRINT)] && $::env(MATCH_CELL_FOOTPRINT) } {
    set footprint -match_cell_footprint
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 {*}$footprint -verbose

# Take out the repair's delay lines and repair setup once more
source [file join $::env(SALOUM_FLOW) rebuffer_chains.tcl]
if { [saloum_remove_delay_lines] } {
    estimate_parasitics -placement
    report_worst_slack -max -digits 3
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 {*}$footprint -verbose
    saloum_remove_delay_lines
    estimate_parasitics -placement
}
report_worst_slack -max -digits 3
repair_timing -hold -hold_margin $::env(SALOUM_CTS_HOLD_MARGIN) {*}$footprint -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Connect the supplies of the clock and repair buffers
global_connect
