# Metal fill over the L

source [file join $::env(SALOUM_FLOW) lshape.tcl]

# Fill Metal1 to TopMetal1 in each rectangle of the L, and clear it from the
# block pins
# Filling the die's box would put metal over the notch, which belongs to the
# neighbouring block, and TopMetal2 is the chip's own. Fill keeps its distance
# from wires and cell shapes only, so it covered the pins of unread inputs,
# which have no wire.
proc saloum_metal_fill {} {
    set rules [file join $::env(RESULTS_DIR) fill_rules.json]
    exec python3 [file join $::env(SALOUM_FLOW) .. scripts fill_config.py] $rules
    lassign [lshape_outline die] x0 y0 x1 y1 notch_x notch_y
    set_propagated_clock [all_clocks]

    # Keep the two rectangles' fill apart by the widest fill spacing
    # Each density_fill call keeps its spacing only among its own shapes, so
    # with the rectangles abutting at the notch's height, shapes of the two
    # met at y = 1026 um and broke the kit's fill spacing rules (M2Fil.b,
    # M3Fil.b, M4Fil.b, TM1Fil.b) along the seam.
    set gap [exec python3 -c {
import json, sys
layers = json.load(open(sys.argv[1]))["layers"].values()
print(max(layer["non-opc"]["space_to_fill"] for layer in layers))
} $rules]
    if {![string is double -strict $gap] || $gap <= 0} {
        error "metal_fill.tcl: cannot read the fill spacing from $rules ($gap)"
    }
    density_fill -rules $rules -area [list $x0 $y0 $x1 $notch_y]
    density_fill -rules $rules -area [list $x0 [expr {$notch_y + $gap}] $notch_x $y1]
    puts "density_fill: the upper rectangle starts [format %.2f $gap] um above the notch's height"

    # Clear the fill from the block pins
    set block [ord::get_db_block]
    set clearance [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
    set bucket [expr {50 * [$block getDbUnitsPerMicron]}]
    set pin_boxes [dict create]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set pin_box [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
                lassign $pin_box x0 y0 x1 y1

                # File the pin under every bucket that a fill shape's corner can lie in
                set reach [expr {10 * [$block getDbUnitsPerMicron]}]
                for {set column [expr {($x0 - $reach) / $bucket}]} {$column <= $x1 / $bucket} {incr column} {
                    for {set row [expr {($y0 - $reach) / $bucket}]} {$row <= $y1 / $bucket} {incr row} {
                        dict lappend pin_boxes [list [[$box getTechLayer] getName] $column $row] $pin_box
                    }
                }
            }
        }
    }
    set cleared 0
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        set key [list [[$fill getTechLayer] getName] [expr {[$rect xMin] / $bucket}] [expr {[$rect yMin] / $bucket}]]
        if {![dict exists $pin_boxes $key]} {
            continue
        }
        foreach pin_box [dict get $pin_boxes $key] {
            lassign $pin_box x0 y0 x1 y1
            if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
                odb::dbFill_destroy $fill
                incr cleared
                break
            }
        }
    }
    puts "density_fill: removed $cleared fill shapes at block pins"
}
