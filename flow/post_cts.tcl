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

# Read the constraints again against the built tree
# Port budgets count from the mean clock arrival at the registers, which exists
# only now; the flow's own copy of the constraints has lost it.
set ::clock_tree_built 1
read_sdc $::env(SALOUM_SDC)
estimate_parasitics -placement

# Repair setup, then hold, then legalize
# This is the flow's only hold repair (see global_route.tcl). A margin of
# 0.3 ns here had 7,799 endpoints to repair and grew the area by 5.2% before
# it was stopped (R12), so the margin stays at 0.1 ns.
set footprint {}
if { [info exists ::env(MATCH_CELL_FOOTPRINT)] && $::env(MATCH_CELL_FOOTPRINT) } {
    set footprint -match_cell_footprint
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 {*}$footprint -verbose
repair_timing -hold -hold_margin $::env(SALOUM_CTS_HOLD_MARGIN) {*}$footprint -verbose
detailed_placement
check_placement -verbose

# Connect the supplies of the clock and repair buffers
global_connect
