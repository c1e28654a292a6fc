# Global routing layers, and the repair on a first global route

source $::env(SALOUM_FLOW)/route_layers.tcl

# Repair with the parasitics of a first global route
# The flow's own repair at this stage reroutes only the nets that it changed,
# and that incremental route ended with congestion at path B's pair (R11). The
# flow routes every net again after this hook (SKIP_INCREMENTAL_REPAIR), so the
# repaired netlist gets a whole route of its own.
proc saloum_grt_stamp { message } {
    puts "global_route.tcl: [clock format [clock seconds] -format %H:%M:%S] $message"
}
# Let the first route end with congestion, since it only gives the repair its
# parasitics; the flow's route after this hook must end without.
saloum_grt_stamp "first global route"
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_first_route.rpt
set_propagated_clock [all_clocks]
source [file join $::env(SALOUM_FLOW) corner_rc.tcl]
saloum_corner_rc
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Slew, capacitance and fanout first, then the worst setup path
# Setup repair works on the worst endpoint alone (-repair_tns 0): in R12 it
# reached -0.931 ns in 9 minutes, where the flow's repair of setup and hold
# over the whole loop (-repair_tns 100) took 86 minutes and ended setup at
# -0.946 ns. Hold is left to the repair after the tree:
# on global-route parasitics its repair took from a quarter of a minute to
# several minutes an endpoint (R12).
set footprint {}
if { [info exists ::env(MATCH_CELL_FOOTPRINT)] && $::env(MATCH_CELL_FOOTPRINT) } {
    set footprint -match_cell_footprint
}
saloum_grt_stamp "repair_design"
repair_design_helper
saloum_grt_stamp "repair_timing -setup"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 0 {*}$footprint -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Take out any delay line that this repair strung, and repair again
source [file join $::env(SALOUM_FLOW) rebuffer_chains.tcl]
# The removal leaves routes with open segments (GRT-0267 in R34), so the
# design is routed again before its parasitics are read.
if { [saloum_remove_delay_lines] } {
    saloum_grt_stamp "global route after the delay lines' removal"
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_delay_lines.rpt
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 3
    saloum_grt_stamp "repair_timing -setup after the delay lines' removal"
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 0 {*}$footprint -verbose
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}

# Legalize the buffers and the resized cells, and connect their supplies
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
saloum_grt_stamp "repair done, the flow routes again"
