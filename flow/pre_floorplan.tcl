# Floorplan preparation

# Keep the registers that the second stepping rewires
# The base reads the overrun event nowhere, so dead-logic removal would delete
# it; the respin's sticky status bit is set from it.
set kept [get_cells -quiet {u_align_ctrl.overrun_event_q* u_coef.trunc_value*}]
if {[llength $kept] == 0} {
    error "pre_floorplan: no register of u_align_ctrl.overrun_event_q or u_coef.trunc_value found"
}
set_dont_touch $kept
puts "pre_floorplan: dont_touch on [llength $kept] registers"

source [file join [file dirname [info script]] outline.tcl]
