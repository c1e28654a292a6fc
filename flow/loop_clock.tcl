# Compare-select loop clock

# Hang the loop's registers on a sub-tree of their own
# The loop's launch and capture registers parted at the tree's second level, so
# the derates acted on almost all of the insertion delay between them (R33).
# A buffer at the registers' centroid gives them one common clock path down to
# it, and the tree builder builds the sub-tree below it as it does behind a
# clock gate. post_cts.tcl then moves the buffer's input to balance the
# sub-tree against the rest of clk_core.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]
set loop_sinks {}
set sum_x 0
set sum_y 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match u_acs.* [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    lappend loop_sinks $iterm
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[llength $loop_sinks] < 600} {
    utl::error FLW 950 "loop_clock: only [llength $loop_sinks] u_acs registers on clk_core"
}

# Place the sub-tree's root at the centroid
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set root [odb::dbInst_create $block $root_master clkloop_root]
set loop_net [odb::dbNet_create $block clk_core_loop]
$loop_net setSigType CLOCK
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $loop_net
foreach iterm $loop_sinks {
    $iterm disconnect
    $iterm connect $loop_net
}
set count [llength $loop_sinks]
$root setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
$root setPlacementStatus PLACED
global_connect
set units [$block getDbUnitsPerMicron]
puts "loop_clock: clkloop_root at ([format %.1f [expr {double($sum_x) / $count / $units}]], [format %.1f [expr {double($sum_y) / $count / $units}]]) um drives $count u_acs registers"
