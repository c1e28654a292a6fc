# Floorplan check

source [file join [file dirname [info script]] .. flow lshape.tcl]

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}
proc pass {message} {
    puts "ok   $message"
}
proc expect {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $message
    } else {
        fail $message
    }
}
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
proc microns {value} {
    return [expr {double($value) / $::units}]
}
proc box_of {object} {
    if {[catch {$object getBBox} box]} {
        set box $object
    }
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc overlaps {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Targets
set target_utilization [setting OUTLINE_UTILIZATION 50]
set utilization_tolerance [setting UTILIZATION_TOLERANCE 2.0]
set notch_fraction [setting OUTLINE_NOTCH 0.4]
set minimum_channel 40.0
set top_signal_layer Metal5
set supply_layer TopMetal1
set chip_layer TopMetal2

# Read the database
# A DEF keeps no core polygon, so the core's L then comes from the rows.
set core_source core
if {[ord::get_db_block] eq "NULL"} {
    if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
        puts "FAIL no database: set CHECK_DB to a placed .odb"
        exit 2
    }
    puts "check_floorplan: reading $::env(CHECK_DB)"
    if {[file extension $::env(CHECK_DB)] eq ".def"} {
        set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
        set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
        foreach lef [list $platform/sg13g2_tech.lef $platform/sg13g2_stdcell.lef \
                         $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $srams/RM_IHPSG13_1P_256x16_c2_bm_bist.lef] {
            read_lef $lef
        }
        read_def $::env(CHECK_DB)
        set core_source rows
    } else {
        read_db $::env(CHECK_DB)
    }
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

#-----------------------------------------------------------------------------
# Outline
#-----------------------------------------------------------------------------
puts "== outline"
if {[catch {
    lassign [lshape_outline die] die_x0 die_y0 die_x1 die_y1 notch_x notch_y
    lassign [lshape_outline $core_source] core_x0 core_y0 core_x1 core_y1 core_notch_x core_notch_y
} message]} {
    fail $message
    puts "check_floorplan: $failures failed"
    exit 1
}
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
puts "     die [format %.2f $width] x [format %.2f $height] um, notch corner ([format %.2f $notch_x], [format %.2f $notch_y])"
expect {abs(($die_x1 - $notch_x) / $width - $notch_fraction) < 0.005} \
    "notch is [format %.3f [expr {($die_x1 - $notch_x) / $width}]] of the width"
expect {abs(($die_y1 - $notch_y) / $height - $notch_fraction) < 0.005} \
    "notch is [format %.3f [expr {($die_y1 - $notch_y) / $height}]] of the height"
expect {$width > $height} "outline is wider than tall"

#-----------------------------------------------------------------------------
# Utilization
#-----------------------------------------------------------------------------
puts "== utilization"

# Sum the standard cells and the macros of a block
proc areas {block} {
    set units [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![$master isFiller] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# Measure at the start of placement
# The placer's timing repair adds buffers, so CHECK_START_DB names the database
# that placement started from; without it the loaded one is measured.
set core_area [lshape_area $core_source]
set start_block $block
if {[setting CHECK_START_DB ""] ne ""} {
    set start_database [odb::dbDatabase_create]
    odb::read_db $start_database $::env(CHECK_START_DB)
    set start_block [[$start_database getChip] getBlock]
    lassign [areas $block] cell_area macro_area
    puts "     after global placement: cells [format %.0f $cell_area] um2,\
        utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]%"
}
lassign [areas $start_block] cell_area macro_area
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts "     start of placement: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, L core [format %.0f $core_area] um2"
expect {abs($utilization - $target_utilization) <= $utilization_tolerance} \
    "utilization [format %.1f $utilization]% against $target_utilization% +/- $utilization_tolerance"

#-----------------------------------------------------------------------------
# Keep-outs
#-----------------------------------------------------------------------------
puts "== keep-outs"
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set notch [list $notch_x $notch_y $die_x1 $die_y1]
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [box_of $inst] $notch]} {
        lappend intruders [$inst getName]
    }
}
expect {![llength $intruders]} "no instance in the notch [lrange $intruders 0 4]"
set rows_in_notch 0
foreach row [$block getRows] {
    if {[overlaps [box_of $row] $notch]} {
        incr rows_in_notch
    }
}
expect {$rows_in_notch == 0} "no row in the notch ($rows_in_notch)"
set wires_in_notch 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[overlaps [box_of $wire] $notch]} {
                incr wires_in_notch
            }
        }
    }
}
expect {$wires_in_notch == 0} "no supply shape in the notch ($wires_in_notch)"

# Find the notch's placement blockage and its obstruction on every routing layer
proc covers {outer inner} {
    lassign $outer ax0 ay0 ax1 ay1
    lassign $inner bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx0 && $ay0 <= $by0 && $ax1 >= $bx1 && $ay1 >= $by1}]
}
set blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [box_of [$blockage getBBox]] $notch]} {
        set blocked 1
    }
}
expect {$blocked} "a placement blockage covers the notch"
set open_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set covered_layer 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [covers [box_of $box] $notch]} {
            set covered_layer 1
        }
    }
    if {!$covered_layer} {
        lappend open_layers [$layer getName]
    }
}
expect {![llength $open_layers]} "obstructions cover the notch on every routing layer $open_layers"

# Keep the rows clear of every macro's halo
set halo [setting MACRO_HALO 10]
set crowded {}
foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $halo + 0.01}] [expr {$y0 - $halo + 0.01}] [expr {$x1 + $halo - 0.01}] [expr {$y1 + $halo - 0.01}]]
    foreach row [$block getRows] {
        if {[overlaps [box_of $row] $keepout]} {
            lappend crowded [$macro getName]
            break
        }
    }
}
expect {![llength $crowded]} "no row within $halo um of a macro $crowded"

#-----------------------------------------------------------------------------
# Pins
#-----------------------------------------------------------------------------
puts "== pins"

# Edges by interface: pattern, edge
set edges {
    {^clk_core$}            east_inner
    {^rst_core_n$}          east_inner
    {^smp_}                 east_inner
    {^est_}                 north_inner
    {^byte_}                west
    {^clk_csr$}             south
    {^rst_csr_n$}           south
    {^csr_}                 south
    {^scan_}                south
    {^test_mode$}           south
}
set epsilon 0.01
proc on_edge {box edge} {
    upvar 1 die_x0 die_x0 die_y0 die_y0 die_x1 die_x1 die_y1 die_y1 notch_x notch_x notch_y notch_y epsilon epsilon
    lassign $box x0 y0 x1 y1
    switch $edge {
        east_inner  { return [expr {abs($x1 - $notch_x) < $epsilon && $y0 >= $notch_y && $y1 <= $die_y1}] }
        north_inner { return [expr {abs($y1 - $notch_y) < $epsilon && $x0 >= $notch_x && $x1 <= $die_x1}] }
        west        { return [expr {abs($x0 - $die_x0) < $epsilon && $y1 <= $die_y1}] }
        south       { return [expr {abs($y0 - $die_y0) < $epsilon && $x1 <= $die_x1}] }
    }
    return 0
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_layer} {
                    lappend misplaced "$name on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    incr signal_pins
    set edge ""
    foreach {pattern candidate} $edges {
        if {[regexp $pattern $name]} {
            set edge $candidate
            break
        }
    }
    if {$edge eq ""} {
        lappend misplaced "$name has no interface edge"
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend misplaced "$name is not placed"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getRoutingLevel]
            if {$layer > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
                lappend misplaced "$name on [[$box getTechLayer] getName]"
            }
            if {![on_edge [box_of $box] $edge]} {
                lappend misplaced "$name off the $edge edge"
            }
        }
    }
}
expect {![llength $misplaced]} "$signal_pins signal pins on their interface edges [lrange $misplaced 0 5]"

# Bring the core clock in at the inner corner
set bterm [$block findBTerm clk_core]
if {$bterm ne "NULL"} {
    lassign [box_of $bterm] x0 y0 x1 y1
    expect {$y0 - $notch_y < 50.0} "clk_core enters [format %.1f [expr {$y0 - $notch_y}]] um from the inner corner"
} else {
    fail "no port clk_core"
}

#-----------------------------------------------------------------------------
# Macros
#-----------------------------------------------------------------------------
puts "== macros"
set grid [$tech getManufacturingGrid]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_origin [$block getCoreArea]
set pairs {}
set banks {}
foreach inst $macros {
    set name [$inst getName]
    set orientation [$inst getOrient]
    lassign [$inst getLocation] x y
    set box [box_of $inst]
    set problems {}
    if {$orientation ni {R0 MX}} {
        lappend problems "rotated"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "not fixed"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend problems "off the manufacturing grid"
    }
    if {($y - [$core_origin yMin]) % $row_height != 0 || ($x - [$core_origin xMin]) % $site_width != 0} {
        lappend problems "off the rows"
    }
    lassign $box x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1 || [overlaps $box $notch]} {
        lappend problems "outside the L's core"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [box_of $other]]} {
            lappend problems "over [$other getName]"
        }
    }
    expect {![llength $problems]} "$name $orientation [$inst getPlacementStatus] at ([format %.2f $x0], [format %.2f $y0]) [join $problems {, }]"
    if {[regexp {^u_align_([ab])\.u_ram_c[01]\.u_macro$} $name -> path]} {
        dict lappend pairs $path $inst
    } elseif {[regexp {^u_surv\.g_bank\\?\[[0-5]\\?\]\.u_ram\.u_macro$} $name]} {
        lappend banks $inst
    } else {
        fail "$name is no alignment or survivor macro"
    }
}

# Check that two macros face their pins across a channel
# The kit's SRAMs have every signal pin on the bottom edge, so R0 faces down and MX up.
proc facing_gap {upper lower} {
    lassign [box_of $upper] ux0 uy0 ux1 uy1
    lassign [box_of $lower] lx0 ly0 lx1 ly1
    if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX" || $ux0 >= $lx1 || $lx0 >= $ux1} {
        return -1
    }
    return [expr {$uy0 - $ly1}]
}
proc by_height {insts} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [lindex [box_of $inst] 1] $inst]
    }
    return [lmap item [lsort -real -decreasing -index 0 $keyed] {lindex $item 1}]
}
foreach path {a b} {
    if {![dict exists $pairs $path] || [llength [dict get $pairs $path]] != 2} {
        fail "path [string toupper $path] has no pair of alignment macros"
        continue
    }
    lassign [by_height [dict get $pairs $path]] upper lower
    set gap [facing_gap $upper $lower]
    expect {$gap >= $minimum_channel} \
        "path [string toupper $path] pair faces its pins across a [format %.1f $gap] um channel"
    lassign [box_of $upper] x0 y0 x1 y1
    lassign [box_of $lower] lx0 ly0 lx1 ly1
    set channel [list [expr {max($x0, $lx0)}] $ly1 [expr {min($x1, $lx1)}] $y0]
    if {$path eq "a"} {
        expect {$ly0 >= $core_notch_y && $x1 <= $notch_x} "path A pair lies in the north arm"
        set mouth [list [lindex $channel 2] $ly1 $notch_x $y0]
    } else {
        expect {$lx0 >= $core_notch_x && $y1 <= $notch_y} "path B pair lies in the east arm"
        set mouth [list [expr {min($core_notch_x, [lindex $channel 0])}] $ly1 [lindex $channel 0] $y0]
    }
    set blocked {}
    foreach macro $macros {
        if {[overlaps $mouth [box_of $macro]]} {
            lappend blocked [$macro getName]
        }
    }
    expect {![llength $blocked]} "path [string toupper $path] channel opens toward the inner corner $blocked"
}

# Check the survivor banks, two rows of three facing a shared channel
if {[llength $banks] == 6} {
    set ordered [by_height $banks]
    set upper_row [lrange $ordered 0 2]
    set lower_row [lrange $ordered 3 5]
    set gaps {}
    foreach upper $upper_row {
        foreach lower $lower_row {
            set gap [facing_gap $upper $lower]
            if {$gap >= 0} {
                lappend gaps $gap
            }
        }
    }
    set narrowest [expr {[llength $gaps] ? [tcl::mathfunc::min {*}$gaps] : -1}]
    expect {[llength $gaps] == 3 && $narrowest >= $minimum_channel} \
        "[llength $gaps] survivor bank pairs face a shared channel of [format %.1f $narrowest] um"
    set east 0.0
    foreach bank $banks {
        set east [expr {max($east, [lindex [box_of $bank] 2])}]
    }
    expect {$east < $notch_x} "survivor banks lie west of the east arm"
} else {
    fail "found [llength $banks] survivor banks, expected 6"
}

#-----------------------------------------------------------------------------
# Supplies
#-----------------------------------------------------------------------------
puts "== supplies"
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
expect {![llength $loose]} "every supply pin is on a net [lrange $loose 0 4]"
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no supply net $name"
        continue
    }
    # Check the grid alone, since cells are not on their rows before legalization
    set broken [catch {check_power_grid -net $name -floorplanning} message]
    expect {!$broken} "$name grid is connected[expr {$broken ? " ($message)" : ""}]"
    expect {[llength [$net getBTerms]] > 0} "$name has block pins"
}

#-----------------------------------------------------------------------------
# Routing layers
#-----------------------------------------------------------------------------
puts "== routing layers"
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set max_layer [$block getMaxRoutingLayer]
expect {$max_layer > 0 && $max_layer <= $top_level} "signal routing ends at level $max_layer ($top_signal_layer is $top_level)"
set config [file join [file dirname [info script]] .. flow config.mk]
set handle [open $config]
set settings [read $handle]
close $handle
expect {[regexp -line "^export MAX_ROUTING_LAYER = $top_signal_layer\$" $settings]} \
    "flow sets MAX_ROUTING_LAYER = $top_signal_layer"
set high_signals 0
set chip_shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} {
                continue
            }
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                incr high_signals
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set layer [$box getTechLayer]
            } elseif {[$box getTechVia] ne "NULL"} {
                set layer [[$box getTechVia] getTopLayer]
            } else {
                set layer [[$box getBlockVia] getTopLayer]
            }
            if {[$layer getName] eq $chip_layer} {
                incr chip_shapes
            }
        }
    }
}
expect {$high_signals == 0} "no signal wire above $top_signal_layer ($high_signals)"
expect {$chip_shapes == 0} "nothing drawn on $chip_layer ($chip_shapes)"

#-----------------------------------------------------------------------------
# Further checks
#-----------------------------------------------------------------------------
# Each file in FLOORPLAN_CHECKS is sourced here with this database loaded, and
# reports through pass, fail and expect; the scan chain and spare coverage
# checks join this way.
foreach extra [setting FLOORPLAN_CHECKS ""] {
    puts "== [file rootname [file tail $extra]]"
    source $extra
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
