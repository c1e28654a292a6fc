# L-shaped die and core

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set notch $::env(OUTLINE_NOTCH)
set margin $::env(OUTLINE_MARGIN)
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]

# Measure cells and macros
# Synthesis buffers are left out, because the floorplan step removes them, and
# every tied pin counts one tie cell, because the floorplan step gives each its own.
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $units}]
    set height [expr {double([$master getHeight]) / $units}]
    set area [expr {$width * $height}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {$width > $macro_width} {
            set macro_width $width
            set macro_height $height
        }
    } elseif {[string match sg13g2_tie* [$master getName]]} {
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set loads [expr {$loads + [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        set cell_area [expr {$cell_area + max($loads, 1) * $area}]
    } elseif {$::env(OUTLINE_SCAN_FLOPS) && [regexp {^sg13g2_dfrbpq?_[0-9]+$} [$master getName]] &&
              [set twin [[ord::get_db] findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]] ne "NULL"} {
        set cell_area [expr {$cell_area + double([$twin getWidth]) * [$twin getHeight] / $units / $units}]
    } elseif {![string match sg13g2_buf_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$::env(OUTLINE_CELL_AREA) ne ""} {
    puts "Outline: cell area $::env(OUTLINE_CELL_AREA) um2 given in place of the netlist's [format %.0f $cell_area] um2"
    set cell_area $::env(OUTLINE_CELL_AREA)
}
set spare_area [expr {$cell_area * $::env(OUTLINE_SPARE_PERCENT) / 100.0}]
set target_area [expr {($cell_area + $spare_area + $macro_area) / $utilization}]

# Size the width so that the east arm holds the widest macro unrotated
# The outline also keeps the plan's aspect, wider than tall, so that the
# vertical TopMetal1 pins outnumber the chip's horizontal TopMetal2 straps.
set arm_width [expr {($macro_width + 2.0 * $::env(OUTLINE_ARM_CLEARANCE)) / $notch}]
set aspect_width [expr {sqrt($target_area / (1.0 - $notch * $notch) * $::env(OUTLINE_ASPECT))}]
set width [expr {10.0 * ceil(max($arm_width, $aspect_width) / 10.0)}]

# Size the height for the utilization, and so that the north arm holds a macro pair
set height [expr {($target_area + 2.0 * $margin * ($width - 2.0 * $margin)) / ($width - 2.0 * $margin - $notch * $notch * $width)}]
set arm_height [expr {(2.0 * $macro_height + $::env(MACRO_CHANNEL) + $::env(MACRO_HALO) + $margin) / $notch}]
set height [expr {10.0 * ceil(max($height, $arm_height) / 10.0)}]

# Keep a frozen outline
if {$::env(OUTLINE_WIDTH) ne ""} {
    set width $::env(OUTLINE_WIDTH)
}
if {$::env(OUTLINE_HEIGHT) ne ""} {
    set height $::env(OUTLINE_HEIGHT)
}

# Trace the die with the notch at the northeast corner
set notch_x [expr {round((1.0 - $notch) * $width * 100.0) / 100.0}]
set notch_y [expr {round((1.0 - $notch) * $height * 100.0) / 100.0}]
set ::env(DIE_AREA) [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]

# Inset the core onto the site grid
proc outline_snap {value step direction} {
    set count [expr {$value / $step}]
    set count [expr {$direction eq "up" ? ceil($count - 1e-9) : floor($count + 1e-9)}]
    return [format %.3f [expr {$count * $step}]]
}
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]
set core_x0 [outline_snap $margin $site_width up]
set core_y0 [outline_snap $margin $row_height up]
set core_x1 [outline_snap [expr {$width - $margin}] $site_width down]
set core_y1 [outline_snap [expr {$height - $margin}] $row_height down]
set core_notch_x [outline_snap [expr {$notch_x - $margin}] $site_width down]
set core_notch_y [outline_snap [expr {$notch_y - $margin}] $row_height down]
set ::env(CORE_AREA) [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $core_notch_y \
    $core_notch_x $core_notch_y $core_notch_x $core_y1 $core_x0 $core_y1]

# Report the sizes
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $core_notch_x) * ($core_y1 - $core_notch_y)}]
puts "Outline: standard cells [format %.0f $cell_area] um2, spares [format %.0f $spare_area] um2, macros [format %.0f $macro_area] um2"
puts "Outline: die $width x $height um, notch [format %.2f [expr {$width - $notch_x}]] x [format %.2f [expr {$height - $notch_y}]] um"
puts "Outline: L core [format %.0f $core_area] um2, utilization with spares [format %.1f [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]]%"
puts "Outline: DIE_AREA $::env(DIE_AREA)"
puts "Outline: CORE_AREA $::env(CORE_AREA)"
