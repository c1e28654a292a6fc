# Report the worst compare-select loop path: its clocks, stages and wire
#
# Reads a database (LOOP_ODB) with the slow and fast corners' Liberty (the
# cells' from the flow's platform, which the sign-off reads too), the
# extraction (LOOP_SPEF, scaled to each corner as the sign-off scales it) or,
# without one, placement or global-route estimates, and the sign-off mode's
# constraints. It times the worst setup path at the slow corner between two
# registers that match LOOP_PATTERN (u_acs* by default) and writes:
#   - the launch and the capture clock at their registers, the deepest pin that
#     their clock paths share, and the reconvergence credit;
#   - each stage of the data path with its cell, its place and its delay, and
#     the wire: the net delay at each input pin and the distance from the
#     driver's pin to the next cell's pin;
#   - a summary line of cell delay, net delay and wire length;
#   - the worst setup (slow) and hold (fast) slack of the paths from bm_unit and
#     coef_unit into the loop and from the loop into surv_mem.
# An unread report line, a path outside the pattern or a missing section stops
# the script with an error, so that a figure is never left out.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
proc say {message} {
    puts "loop_path: $message"
}

set database [setting LOOP_ODB ""]
if {$database eq "" || ![file readable $database]} {
    error "set LOOP_ODB to a readable database"
}
set spef [setting LOOP_SPEF ""]
set pattern [setting LOOP_PATTERN u_acs*]
set root [file normalize [file join [file dirname [info script]] ..]]
set constraints [setting LOOP_SDC [file join $root constraints saloum_det.sdc]]
set work [setting LOOP_WORK [file join $root build loop_path]]
file mkdir $work

# Both corners' libraries as the flow and the sign-off read them: the cells
# from the flow's platform, the SRAMs from the kit
set kit [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
define_corners slow fast
foreach {corner cells macros} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    set libraries [list $platform/lib/sg13g2_stdcell_$cells.lib]
    foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
        lappend libraries $kit/sg13g2_sram/lib/${sram}_$macros.lib
    }
    foreach library $libraries {
        if {![file readable $library]} {
            error "no Liberty file $library"
        }
        read_liberty -corner $corner $library
    }
}

say "reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "$database holds no block"
}

set ::env(SALOUM_SET_RC) [setting SALOUM_SET_RC [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/setRC.tcl]
source $::env(SALOUM_SET_RC)
source [file join $root flow corner_rc.tcl]
if {$spef ne ""} {
    if {![file readable $spef]} {
        error "SPEF $spef is not readable"
    }
    saloum_corner_spef $spef
    say "parasitics: extracted, $spef with each corner's capacitance scale"
} elseif {[grt::have_routes]} {
    saloum_corner_rc
    estimate_parasitics -global_routing
    say "parasitics: global-route estimates with each corner's capacitance scale (estimate)"
} else {
    saloum_corner_rc
    estimate_parasitics -placement
    say "parasitics: placement estimates with each corner's capacitance scale (estimate)"
}

# Ideal clocks before the tree is built, propagated after
set tree_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr tree_buffers
    }
}
set ::clock_tree_built [expr {$tree_buffers > 0}]
say [expr {$tree_buffers ? "$tree_buffers tree buffers: propagated clocks" : "no tree buffer: ideal clocks"}]
set ::env(FLOW_MODE) 0
set ::env(SIGNOFF_MODE) [setting SIGNOFF_MODE func]
say "reading $constraints in mode $::env(SIGNOFF_MODE)"
read_sdc $constraints

# The loop's registers, by their clock and data pins
set count 0
foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        incr count
    }
}
if {!$count} {
    error "no register matches $pattern"
}
set clock_pins [get_pins $pattern/CLK]
set data_pins [get_pins $pattern/D]
say "$count registers match $pattern, with [llength $clock_pins] clock and [llength $data_pins] data pins"

set report [file join $work worst_path.txt]
report_checks -path_delay max -corner slow -from $clock_pins -to $data_pins \
    -format full_clock_expanded -fields {input_pins fanout cap} -digits 3 > $report
set source [open $report]
set lines [split [read $source] "\n"]
close $source

# Read the report: pins with their delay and arrival, in three sections
set section launch
set launch {}
set data {}
set capture {}
set startpoint ""
set endpoint ""
set crpr ""
set capture_edge ""
set setup ""
set slack ""
foreach line $lines {
    if {[regexp {^Startpoint: (\S+)} $line -> startpoint]} {
        continue
    }
    if {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
        continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> crpr]} {
        continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library setup time} $line -> setup]} {
        continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
        continue
    }
    if {[regexp {data arrival time} $line]} {
        if {$section eq "data"} {
            set section after
        }
        continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> edge_increment edge_time]} {
        if {$section eq "after"} {
            set section capture
            set capture_edge $edge_time
        }
        continue
    }
    set words [regexp -inline -all {\S+} $line]
    set mark [lsearch -regexp $words {^[v^]$}]
    if {$mark < 1 || [llength $words] < $mark + 3} {
        continue
    }
    # A pin after the uncertainty line shows its arrival alone
    set increment [expr {$mark >= 2 ? [lindex $words [expr {$mark - 2}]] : 0.0}]
    set arrival [lindex $words [expr {$mark - 1}]]
    set pin [lindex $words [expr {$mark + 1}]]
    set cell [string trim [lindex $words [expr {$mark + 2}]] ()]
    if {![string is double -strict $increment] || ![string is double -strict $arrival]} {
        error "unread report line: $line"
    }
    set entry [list $pin $cell $increment $arrival]
    switch $section {
        launch {
            lappend launch $entry
            if {$startpoint ne "" && [string first "$startpoint/" $pin] == 0} {
                set section data
            }
        }
        data {
            lappend data $entry
        }
        capture {
            lappend capture $entry
        }
    }
}
foreach {name value} [list startpoint $startpoint endpoint $endpoint "capture edge" $capture_edge "setup time" $setup slack $slack] {
    if {$value eq ""} {
        error "the report $report has no $name"
    }
}
if {![llength $launch] || ![llength $data] || ![llength $capture]} {
    error "the report $report lacks the launch clock, the data or the capture clock"
}
if {$crpr eq ""} {
    set crpr 0.000
}
foreach point [list $startpoint $endpoint] {
    if {![string match $pattern $point]} {
        error "$point lies outside $pattern"
    }
}

# Place of a pin's cell, in um
set dbu [$block getDbUnitsPerMicron]
proc pin_place {pin} {
    set name [join [lrange [split $pin /] 0 end-1] /]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        # The database keeps the escapes that the report leaves out
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        if {[get_ports -quiet $pin] ne ""} {
            return ""
        }
        error "no instance $name in the database"
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Clocks: the deepest pin on both clock paths
set launch_pins [lmap entry $launch {lindex $entry 0}]
set capture_pins [lmap entry $capture {lindex $entry 0}]
set common ""
set common_time ""
foreach entry $capture {
    set pin [lindex $entry 0]
    if {[lsearch -exact $launch_pins $pin] >= 0} {
        set common $pin
        set common_time [lindex $entry 3]
    }
}
set launch_clock [lindex $launch end 3]
set capture_clock [lindex $capture end 3]
say "startpoint $startpoint, endpoint $endpoint, slack $slack ns"
say [format "launch clock at the register %.3f ns (%d pins), capture clock %.3f ns after its edge (%d pins)" \
    $launch_clock [llength $launch] [expr {$capture_clock - $capture_edge}] [llength $capture]]
if {$common eq ""} {
    say "common point: none, reconvergence credit $crpr ns, setup time [string trimleft $setup -] ns"
} else {
    say [format "common point %s at %.3f ns, reconvergence credit %s ns, setup time %s ns" \
        $common [expr {$common_time - $capture_edge}] $crpr [string trimleft $setup -]]
}

# Data: stages, net delay and wire length
set cell_delay 0.0
set net_delay 0.0
set length 0.0
set previous ""
say "stages (pin, cell, x and y in um, increment and arrival in ns):"
foreach entry $data {
    lassign $entry pin cell increment arrival
    set place [pin_place $pin]
    set hop ""
    if {$previous ne "" && $place ne "" && [lindex $previous 0] ne [join [lrange [split $pin /] 0 end-1] /]} {
        # An input pin: the increment is the net's delay
        set net_delay [expr {$net_delay + $increment}]
        lassign [lindex $previous 1] x0 y0
        lassign $place x1 y1
        set hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set length [expr {$length + $hop}]
    } else {
        set cell_delay [expr {$cell_delay + $increment}]
    }
    if {$place eq ""} {
        set where "port"
    } else {
        set where [format "%7.1f %7.1f" {*}$place]
    }
    puts [format "  %-60s %-18s %s %7.3f %7.3f %s" $pin $cell $where $increment $arrival \
        [expr {$hop eq "" ? "" : [format "wire %.0f um" $hop]}]]
    if {$place ne ""} {
        set previous [list [join [lrange [split $pin /] 0 end-1] /] $place]
    }
}
say [format "data: %d pins, cell delay %.3f ns, net delay %.3f ns, wire %.0f um from pin to pin (Manhattan)" \
    [llength $data] $cell_delay $net_delay $length]

# Paths into and out of the loop: the branch metrics and the feedback table
# into it, the decision word out of it into the survivor memory
# Setup at the slow corner, hold at the fast corner.
foreach {name from_pattern to_pattern} [setting LOOP_NEIGHBOURS {
        "bm_unit into the loop" u_bm* loop
        "coef_unit into the loop" u_coef* loop
        "the loop into surv_mem" loop u_surv*}] {
    set from [expr {$from_pattern eq "loop" ? $clock_pins : [get_pins -quiet $from_pattern/CLK]}]
    set to [expr {$to_pattern eq "loop" ? $data_pins : [get_cells -quiet $to_pattern]}]
    if {[llength $from] == 0 || [llength $to] == 0} {
        error "no pins for the paths of $name ($from_pattern to $to_pattern)"
    }
    set figures {}
    foreach {kind corner} {max slow min fast} {
        set paths [find_timing_paths -path_delay $kind -corner $corner -from $from -to $to -group_path_count 1]
        if {![llength $paths]} {
            error "no timed path for $name at $corner"
        }
        set path [lindex $paths 0]
        lappend figures [format "%s %.3f ns at %s (%s)" [expr {$kind eq "max" ? "setup" : "hold"}] \
            [sta::time_sta_ui [$path slack]] $corner [get_full_name [$path pin]]]
    }
    say "$name: [join $figures {; }]"
}
say "full report: $report"
