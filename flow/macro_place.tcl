# Macro placement

source [file join [file dirname [info script]] lshape.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign [lshape_outline core] core_x0 core_y0 core_x1 core_y1 notch_x notch_y
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)
set throat $::env(MACRO_THROAT)
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $units}]
set site_width [expr {double([$site getWidth]) / $units}]

# Collect the macros by master and instance name
set alignment {}
set survivor {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match RM_IHPSG13_2P_256x32* $master] &&
        [regexp {^u_align_([ab])\.u_ram_c([01])\.u_macro$} $name -> path pulse]} {
        dict set alignment $path$pulse $inst
    } elseif {[string match RM_IHPSG13_1P_256x16* $master] &&
              [regexp {^u_surv\.g_bank\\?\[([0-5])\\?\]\.u_ram\.u_macro$} $name -> bank]} {
        dict set survivor $bank $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "macro_place: unexpected macro [$inst getName] of $master"
    }
}
if {[dict size $alignment] != 4 || [dict size $survivor] != 6} {
    error "macro_place: found [dict size $alignment] alignment and [dict size $survivor] survivor macros, expected 4 and 6"
}

# Place one macro on the site and row grid, rounding y down or up
proc place_on_grid {inst x y orientation rounding} {
    upvar 1 core_x0 core_x0 core_y0 core_y0 site_width site_width row_height row_height
    set x [expr {$core_x0 + $site_width * floor(($x - $core_x0) / $site_width + 1e-6)}]
    set rows [expr {($y - $core_y0) / $row_height}]
    set rows [expr {$rounding eq "down" ? floor($rows + 1e-6) : ceil($rows - 1e-6)}]
    set y [expr {$core_y0 + $row_height * $rows}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts "macro_place: [$inst getName] at ([format %.2f $x], [format %.2f $y]) $orientation"
    return $y
}

set inst [dict get $alignment a0]
set pair_width [expr {double([[$inst getMaster] getWidth]) / $units}]
set pair_height [expr {double([[$inst getMaster] getHeight]) / $units}]

# Place path A's pair in the north arm
# Pins lie on the bottom edge, so the upper macro is R0 and the lower one MX, and
# both face the channel, which opens east across the throat to the notch.
set x [expr {$notch_x - $throat - $pair_width}]
set upper_y [place_on_grid [dict get $alignment a1] $x [expr {$core_y1 - $pair_height}] R0 down]
place_on_grid [dict get $alignment a0] $x [expr {$upper_y - $channel - $pair_height}] MX down

# Place path B's pair in the east arm
# It is flush with the east edge and its channel opens west toward the inner
# corner. As in path A, C1 (R0) sits above C0 (MX), since only that order lets
# both macros face the channel.
set x [expr {$core_x1 - $pair_width}]
set upper_y [place_on_grid [dict get $alignment b1] $x [expr {$notch_y - $throat - $pair_height}] R0 down]
place_on_grid [dict get $alignment b0] $x [expr {$upper_y - $channel - $pair_height}] MX down

# Place the survivor banks in two rows of three at the south-west corner
# Banks 0 to 2 form the upper row (R0) and banks 3 to 5 the lower row (MX), so
# every bank faces the shared channel between the rows. The lower row stands on
# the core's south edge: at the body's middle height (R46) the loop wrapped
# round the banks' east end, and at the corner its states came closer together
# and the base's sign-off read -0.165 ns against -0.304 ns (R48).
set inst [dict get $survivor 0]
set bank_width [expr {double([[$inst getMaster] getWidth]) / $units}]
set bank_height [expr {double([[$inst getMaster] getHeight]) / $units}]
set lower_y [expr {$core_y0 + $halo}]
for {set bank 3} {$bank < 6} {incr bank} {
    set x [expr {$core_x0 + ($bank % 3) * ($bank_width + 2.0 * $halo)}]
    set placed_y [place_on_grid [dict get $survivor $bank] $x $lower_y MX down]
}
for {set bank 0} {$bank < 3} {incr bank} {
    set x [expr {$core_x0 + $bank * ($bank_width + 2.0 * $halo)}]
    place_on_grid [dict get $survivor $bank] $x [expr {$placed_y + $bank_height + $channel}] R0 up
}

# Fix every macro (FIRM is the database's name for FIXED)
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Keep cells out of the alignment channels' mouths
# Every bit of a pair turns round the pair's inner end, so cells there add their
# own nets to the busiest gcells; a soft blockage leaves the space to buffers.
foreach path {a b} {
    set boxes [lmap copy {0 1} {[$block findInst u_align_$path.u_ram_c$copy.u_macro] getBBox}]
    set y_min [expr {min([[lindex $boxes 0] yMin], [[lindex $boxes 1] yMin])}]
    set y_max [expr {max([[lindex $boxes 0] yMax], [[lindex $boxes 1] yMax])}]
    if {$path eq "a"} {
        set x_inner [expr {max([[lindex $boxes 0] xMax], [[lindex $boxes 1] xMax])}]
        set x_min [expr {$x_inner - round(60 * $units)}]
        set x_max [expr {$x_inner + round(100 * $units)}]
    } else {
        set x_inner [expr {min([[lindex $boxes 0] xMin], [[lindex $boxes 1] xMin])}]
        set x_min [expr {$x_inner - round(100 * $units)}]
        set x_max [expr {$x_inner + round(60 * $units)}]
    }
    set blockage [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max]
    $blockage setSoft
    puts [format "macro_place: soft blockage at path %s's mouth (%.1f %.1f) (%.1f %.1f)" [string toupper $path] \
        [expr {$x_min / double($units)}] [expr {$y_min / double($units)}] [expr {$x_max / double($units)}] [expr {$y_max / double($units)}]]
}
