# Placed timing by unit

# Load the placed database at the slow corner
# The cells' Liberty is the flow's platform copy, which the sign-off reads too.
set database $::env(TIMING_DB)
set report $::env(TIMING_REPORT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $database
puts "placed_timing: read $database"

# Time the functional mode with placement parasitics
set ::SIGNOFF_MODE func
read_sdc [file join [file dirname [info script]] .. constraints saloum_det.sdc]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Repair setup as the flow does after the tree, on this copy only
if {[info exists ::env(TIMING_REPAIR)] && $::env(TIMING_REPAIR)} {
    repair_timing -setup -setup_margin 0.0 -max_passes 2000
    estimate_parasitics -placement
}

# Name the unit of a pin by its top-level instance
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_[a-z_]+)} $name unit]} {
        return $unit
    }
    return "(top)"
}

# Report slack and the ten worst endpoints with their units
set out [open $report w]
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
puts $out "worst setup slack [format %.3f $worst] ns, total negative slack [format %.1f $total] ns (func, slow corner, placement parasitics)"
puts "placed_timing: worst setup slack [format %.3f $worst] ns, total [format %.1f $total] ns"
puts $out [format "%-8s %-16s %-16s %s" slack from to endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set line [format "%-8.3f %-16s %-16s %s" [get_property $path slack] [unit_of $start] [unit_of $end] [get_full_name $end]]
    puts $out $line
    puts "  $line"
}
close $out
