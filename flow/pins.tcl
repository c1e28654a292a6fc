# Pin placement

source [file join [file dirname [info script]] lshape.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign [lshape_outline die] die_x0 die_y0 die_x1 die_y1 notch_x notch_y
set corner_gap 20.0
set tracks $::env(PIN_PITCH_TRACKS)

# Expand bus patterns into port names, in order
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> base first last]} {
            set step [expr {$first <= $last ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend names "$base\[$bit\]"
            }
        } else {
            lappend names $pattern
        }
    }
    return $names
}

# Return the pin layer of an edge and the pitch of its tracks along the edge
# West and east pins use the horizontal Metal3, south and north pins the vertical Metal4.
proc pin_layer {side} {
    set vertical_edge [expr {$side in {west east}}]
    set layer [[ord::get_db_tech] findLayer [expr {$vertical_edge ? "Metal3" : "Metal4"}]]
    set pitch [expr {$vertical_edge ? [$layer getPitchY] : [$layer getPitchX]}]
    return [list $layer [expr {double($pitch) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Return the length of a row of pins along an edge
proc row_length {patterns side tracks} {
    lassign [pin_layer $side] layer pitch
    return [expr {[llength [port_names $patterns]] * $tracks * $pitch}]
}

# Place pins in order along an edge, one every few tracks from start
# The side names the way the pins face: west and east pins run up the edge at
# x = line, south and north pins run along y = line. Each pin lies inside the
# outline and touches the edge.
proc place_pin_row {patterns side line start tracks {pin_length 1.0}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    lassign [pin_layer $side] layer pitch
    set width [expr {double([$layer getWidth]) / $units}]
    set inward [dict get {west 1 south 1 east -1 north -1} $side]
    set depth [expr {$line + $inward * $pin_length / 2.0}]
    set track [expr {round($start / $pitch)}]
    set names [port_names $patterns]
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} {
            error "pins: no port $name"
        }
        set position [expr {$track * $pitch}]
        if {$side in {west east}} {
            place_pin -pin_name $name -layer [$layer getName] -location [list $depth $position] \
                -pin_size [list $pin_length $width]
        } else {
            place_pin -pin_name $name -layer [$layer getName] -location [list $position $depth] \
                -pin_size [list $width $pin_length]
        }
        incr track $tracks
    }
    puts "pins: [llength $names] pins from [lindex $names 0] on the $side-facing edge at [format %.2f $line] from [format %.2f $start]"
}

# Return the lowest and highest y of the macros whose names match
proc macro_span {pattern} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set ys {}
    set xs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            set box [$inst getBBox]
            lappend ys [expr {double([$box yMin]) / $units}] [expr {double([$box yMax]) / $units}]
            lappend xs [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}]
        }
    }
    if {![llength $ys]} {
        error "pins: no macro matches $pattern"
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Core clock, reset and samples on the east-facing inner edge
# The clock enters at the inner corner and path B's samples follow toward the
# east arm. Path A's samples are centred on path A's channel.
place_pin_row {clk_core rst_core_n smp_tvalid smp_tuser[8:0] smp_tdata[40:79]} east $notch_x \
    [expr {$notch_y + $corner_gap}] $tracks
lassign [macro_span {^u_align_a\.}] x0 y0 x1 y1
set length [row_length {smp_tdata[0:39]} east $tracks]
set start [expr {min(($y0 + $y1 - $length) / 2.0, $die_y1 - $corner_gap - $length)}]
place_pin_row {smp_tdata[0:39]} east $notch_x $start $tracks

# Estimates on the north-facing inner edge, outward from the inner corner
place_pin_row {est_ready est_valid est_last est_data[0:63]} north $notch_y \
    [expr {$notch_x + $corner_gap}] $tracks

# Bytes on the west edge, centred on the survivor channel
lassign [macro_span {^u_surv\.}] survivor_x0 survivor_y0 survivor_x1 survivor_y1
set length [row_length {byte_valid byte_data[7:0]} west $tracks]
place_pin_row {byte_valid byte_data[7:0]} west $die_x0 [expr {($survivor_y0 + $survivor_y1 - $length) / 2.0}] $tracks

# Register port, its clock and reset, and scan on the south edge
# They are centred between the survivor banks and the east arm, under the register block.
set south {clk_csr rst_csr_n csr_req csr_we csr_addr[7:0] csr_wdata[31:0] csr_ack csr_rdata[31:0]
           scan_en test_mode scan_in[7:0] scan_out[7:0]}
set length [row_length $south south $tracks]
place_pin_row $south south $die_y0 [expr {($survivor_x1 + $notch_x - $length) / 2.0}] $tracks

# Fail on any port left unplaced
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: port [$bterm getName] has no place"
    }
}
