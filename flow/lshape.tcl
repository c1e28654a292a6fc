# L-shaped outline queries

# Return {x0 y0 x1 y1 notch_x notch_y} in microns for the die or core polygon
proc lshape_outline {{which core}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    if {$which eq "die"} {
        set polygon [$block getDieAreaPolygon]
    } elseif {$which eq "rows"} {
        return [lshape_rows]
    } else {
        set polygon [$block getCoreAreaPolygon]
    }
    set points [$polygon getPoints]
    set xs {}
    set ys {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend xs [$point getX]
        lappend ys [$point getY]
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]

    # Find the inner edges, whose vertices lie on no edge of the box
    # A core traced from its rows has a vertex at every row, so the edges carry
    # many points in line.
    set inner_xs {}
    set inner_ys {}
    foreach x $xs y $ys {
        if {$x != $x0 && $x != $x1 && $y != $y0 && $y != $y1} {
            lappend inner_xs $x
            lappend inner_ys $y
        }
    }
    if {![llength $inner_xs]} {
        error "lshape_outline: the $which outline is a rectangle, not an L"
    }
    set notch_x [tcl::mathfunc::min {*}$inner_xs]
    set notch_y [tcl::mathfunc::min {*}$inner_ys]
    foreach x $inner_xs y $inner_ys {
        if {$x != $notch_x && $y != $notch_y} {
            error "lshape_outline: the $which outline has more than one notch"
        }
    }
    foreach x $xs y $ys {
        if {$x > $notch_x && $y > $notch_y} {
            error "lshape_outline: the $which outline reaches into the notch"
        }
    }
    return [lmap value [list $x0 $y0 $x1 $y1 $notch_x $notch_y] {expr {double($value) / $units}}]
}

# Return the core's L from the rows, for a design read from DEF
# DEF keeps no core polygon, and one traced from rows that the macros cut has
# many notches. The rows of the north arm end at the notch's west edge and the
# rows of the east arm below its south edge.
proc lshape_rows {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    lassign [lshape_outline die] die_x0 die_y0 die_x1 die_y1 die_notch_x die_notch_y
    set die_notch_x [expr {round($die_notch_x * $units)}]
    set die_notch_y [expr {round($die_notch_y * $units)}]
    set x0 {}
    set y0 {}
    set x1 {}
    set y1 {}
    set notch_x {}
    set notch_y {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend x0 [$box xMin]
        lappend y0 [$box yMin]
        lappend x1 [$box xMax]
        lappend y1 [$box yMax]
        if {[$box yMin] >= $die_notch_y} {
            lappend notch_x [$box xMax]
        }
        if {[$box xMax] > $die_notch_x} {
            lappend notch_y [$box yMax]
        }
    }
    if {![llength $notch_x] || ![llength $notch_y]} {
        error "lshape_rows: the rows fill no L"
    }
    set values [list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::min {*}$y0] \
        [tcl::mathfunc::max {*}$x1] [tcl::mathfunc::max {*}$y1] \
        [tcl::mathfunc::max {*}$notch_x] [tcl::mathfunc::max {*}$notch_y]]
    return [lmap value $values {expr {double($value) / $units}}]
}

# Return the area of the L in square microns
proc lshape_area {{which core}} {
    lassign [lshape_outline $which] x0 y0 x1 y1 notch_x notch_y
    return [expr {($x1 - $x0) * ($y1 - $y0) - ($x1 - $notch_x) * ($y1 - $notch_y)}]
}
