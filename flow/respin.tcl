# Second stepping respin

source $::env(SCRIPTS_DIR)/load.tcl

proc respin_fail { message } {
  utl::error FLW 960 "respin: $message"
}

proc respin_note { message } {
  puts "respin: $message"
  puts $::respin_report $message
}

foreach name {RESPIN_BASE_ODB RESPIN_BASE_SDC RESPIN_BASE_CHAINS RESULTS_DIR REPORTS_DIR} {
  if { ![info exists ::env($name)] } {
    respin_fail "$name is not set"
  }
}
set route [expr { ![info exists ::env(RESPIN_ROUTE)] || $::env(RESPIN_ROUTE) }]
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
set ::respin_report [open $::env(REPORTS_DIR)/respin.txt w]

# Read the base
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESPIN_BASE_ODB)
read_sdc $::env(RESPIN_BASE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
respin_note "base database $::env(RESPIN_BASE_ODB), [llength [$block getInsts]] instances"

# Record every instance's master, origin and orientation
proc respin_placement { block } {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
  }
  return $places
}
set placement_before [respin_placement $block]

# Record the net on every clock pin
# A net is known by its id, since nets that share a name with an instance are
# renamed below.
proc respin_clock_pins { block } {
  set pins [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK" } {
        set net [$iterm getNet]
        dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" [expr { $net eq "NULL" ? "" : [$net getId] }]
      }
    }
  }
  return $pins
}
set clock_pins_before [respin_clock_pins $block]

#-----------------------------------------------------------------------------
# Netlist queries
#-----------------------------------------------------------------------------

proc respin_name { object } {
  return [string map {\\ {}} [$object getName]]
}

proc respin_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]]
}

proc respin_distance { a b } {
  return [expr { hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) }]
}

proc respin_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Where a net is driven from: its driving cell's centre, or the port
proc respin_net_point { net } {
  set driver [respin_driver $net]
  if { $driver ne "NULL" } {
    return [respin_center [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]]
  }
  return {0 0}
}

proc respin_loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      incr count
    }
  }
  return $count
}

proc respin_is_buffer { inst } {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Trace a net back through buffers
# Returns the nets from the given one back to the first net not driven by a buffer.
proc respin_trace_back { net } {
  set path [list $net]
  for { set depth 0 } { $depth < 50 } { incr depth } {
    set driver [respin_driver $net]
    if { $driver eq "NULL" || ![respin_is_buffer [$driver getInst]] } {
      return $path
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net eq "NULL" } {
      return $path
    }
    lappend path $net
  }
  respin_fail "buffer chain over 50 deep at [$net getName]"
}

# Every net that carries the same signal through buffers, from its root on
proc respin_copies { net } {
  set root [lindex [respin_trace_back $net] end]
  set copies [list $root]
  set index 0
  while { $index < [llength $copies] } {
    foreach iterm [[lindex $copies $index] getITerms] {
      if { [$iterm isInputSignal] && [respin_is_buffer [$iterm getInst]] } {
        set next [[[$iterm getInst] findITerm X] getNet]
        if { $next ne "NULL" && [lsearch -exact $copies $next] < 0 } {
          lappend copies $next
        }
      }
    }
    incr index
  }
  return $copies
}

# Half the perimeter of the box round a net's pins and a point, in um
proc respin_net_span { net point } {
  lassign $point x_min y_min
  set x_max $x_min
  set y_max $y_min
  foreach iterm [$net getITerms] {
    lassign [respin_center [$iterm getInst]] x y
    set x_min [expr { min($x_min, $x) }]
    set x_max [expr { max($x_max, $x) }]
    set y_min [expr { min($y_min, $y) }]
    set y_max [expr { max($y_max, $y) }]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]
    set x_min [expr { min($x_min, $x) }]
    set x_max [expr { max($x_max, $x) }]
    set y_min [expr { min($y_min, $y) }]
    set y_max [expr { max($y_max, $y) }]
  }
  return [expr { $x_max - $x_min + $y_max - $y_min }]
}

# Take the copy of a signal that can drive one more load and spans least with the new one
# The kit's fanout limit is 8. The copy's whole wire is routed again, so the
# copy whose pins and the new load lie closest together is taken. In R45 the
# copy whose driver lay nearest the sticky flop was a scan-enable net that
# also fed the scan-out gates at the block's edge; routed again, it broke the
# antenna rule at three of them (2.68 times the limit), and its eight-load
# limit left no room for the spare gates that the antenna repair adds.
proc respin_tap { net point } {
  set best NULL
  set best_span 1e12
  foreach copy [respin_copies $net] {
    if { [respin_loads $copy] >= 8 } {
      continue
    }
    set span [respin_net_span $copy $point]
    if { $span < $best_span } {
      set best $copy
      set best_span $span
    }
  }
  if { $best eq "NULL" } {
    respin_fail "every copy of [$net getName] already drives 8 loads"
  }
  return $best
}

# Collect the flops by name
set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL" } {
    lappend flops [list [respin_name $inst] $inst]
  }
}

proc respin_flop { pattern } {
  set found {}
  foreach item $::flops {
    if { [regexp $pattern [lindex $item 0]] } {
      lappend found [lindex $item 1]
    }
  }
  if { [llength $found] != 1 } {
    respin_fail "[llength $found] flops match '$pattern', expected 1: [lmap inst [lrange $found 0 3] { $inst getName }]"
  }
  respin_note "  matched '$pattern': [[lindex $found 0] getName]"
  return [lindex $found 0]
}

proc respin_q { pattern } {
  set net [[[respin_flop $pattern] findITerm Q] getNet]
  if { $net eq "NULL" } {
    respin_fail "the flop matching '$pattern' drives no net"
  }
  return $net
}

proc respin_port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    respin_fail "no port $name on a net"
  }
  return [$bterm getNet]
}

#-----------------------------------------------------------------------------
# Logic functions
#-----------------------------------------------------------------------------

# Each net's function is a truth table over a few support nets, one bit for
# each assignment, so every assignment is evaluated at once. Liberty gives
# the cell functions.
set ::respin_functions [dict create]

proc respin_cell_function { master } {
  if { [dict exists $::respin_functions $master] } {
    return [dict get $::respin_functions $master]
  }
  set result ""
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if { $cell ne "" } {
    set inputs {}
    set outputs {}
    foreach port [get_lib_pins -of_objects $cell] {
      set direction [sta::liberty_port_direction $port]
      if { $direction eq "input" } {
        lappend inputs [get_full_name $port]
      } elseif { $direction eq "output" } {
        lappend outputs [list [get_full_name $port] [$port function]]
      }
    }
    if { [llength $outputs] == 1 } {
      lassign [lindex $outputs 0] pin function
      set known [expr { $function ne "" }]
      foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
        if { $name ni $inputs } {
          set known 0
        }
      }
      if { $known } {
        set expression [string map {! ~ * & + |} $function]
        regsub -all {\m1\M} $expression {(-1)} expression
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$value(&)} expression
        set result [list $pin $expression]
      }
    }
  }
  dict set ::respin_functions $master $result
  return $result
}

proc respin_support { nets } {
  set ::respin_mask [expr { (1 << (1 << [llength $nets])) - 1 }]
  set ::respin_memo [dict create]
  set variable 0
  foreach net $nets {
    set table 0
    for { set row 0 } { $row < (1 << [llength $nets]) } { incr row } {
      if { ($row >> $variable) & 1 } {
        set table [expr { $table | (1 << $row) }]
      }
    }
    dict set ::respin_memo [$net getId] $table
    set ::respin_var($variable) $table
    incr variable
  }
}

# Truth table of a net, or X where it depends on more than the support
proc respin_table { net { depth 0 } } {
  set key [$net getId]
  if { [dict exists $::respin_memo $key] } {
    return [dict get $::respin_memo $key]
  }
  dict set ::respin_memo $key X
  if { $depth > 30 } {
    return X
  }
  set driver [respin_driver $net]
  if { $driver eq "NULL" } {
    return X
  }
  set inst [$driver getInst]
  set function [respin_cell_function [[$inst getMaster] getName]]
  if { $function eq "" || [lindex $function 0] ne [[$driver getMTerm] getName] } {
    return X
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set input [$iterm getNet]
    if { $input eq "NULL" } {
      return X
    }
    set table [respin_table $input [expr { $depth + 1 }]]
    if { $table eq "X" } {
      return X
    }
    set value([[$iterm getMTerm] getName]) $table
  }
  set table [expr "([lindex $function 1]) & $::respin_mask"]
  dict set ::respin_memo $key $table
  return $table
}

# Nets within a few cells after the given ones
proc respin_fanout { nets depth } {
  set found [dict create]
  foreach net $nets {
    dict set found $net 1
  }
  set frontier $nets
  for { set level 0 } { $level < $depth } { incr level } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set function [respin_cell_function [[$inst getMaster] getName]]
        if { $function eq "" } {
          continue
        }
        set output [[$inst findITerm [lindex $function 0]] getNet]
        if { $output ne "NULL" && ![dict exists $found $output] } {
          dict set found $output 1
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}

# Nets within a few cells before the given one
proc respin_fanin { net depth } {
  set found [list $net]
  set frontier [list $net]
  for { set level 0 } { $level < $depth } { incr level } {
    set next {}
    foreach item $frontier {
      set driver [respin_driver $item]
      if { $driver eq "NULL" || [respin_cell_function [[[$driver getInst] getMaster] getName]] eq "" } {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        set input [$iterm getNet]
        if { [$iterm isInputSignal] && $input ne "NULL" && [lsearch -exact $found $input] < 0 } {
          lappend found $input
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Find existing nets with a function of the support, in either polarity
# The target is an expression on $v(0), $v(1) and so on. Returns a list of
# {net inverted} pairs.
proc respin_find { label support target candidates } {
  respin_support $support
  for { set index 0 } { $index < [llength $support] } { incr index } {
    set v($index) $::respin_var($index)
  }
  set want [expr "($target) & $::respin_mask"]
  set want_inverted [expr { ~$want & $::respin_mask }]
  set matches {}
  foreach net $candidates {
    if { [lsearch -exact $support $net] >= 0 } {
      continue
    }
    set table [respin_table $net]
    if { $table eq $want } {
      lappend matches [list $net 0]
    } elseif { $table eq $want_inverted } {
      lappend matches [list $net 1]
    }
  }
  respin_note "  $label: [llength $matches] nets of [llength $candidates] searched[join [lmap match [lrange $matches 0 5] { format { %s%s} [expr { [lindex $match 1] ? "!" : "" }] [[lindex $match 0] getName] }] {}]"
  return $matches
}

# Take the match nearest a point with room for a load, preferring the polarity asked for
proc respin_pick { matches inverted point } {
  set best ""
  set best_score 1e12
  foreach match $matches {
    lassign $match net polarity
    if { [respin_loads $net] >= 8 } {
      continue
    }
    set score [expr { [respin_distance [respin_net_point $net] $point] + ($polarity == $inverted ? 0 : 1e6) }]
    if { $score < $best_score } {
      set best $match
      set best_score $score
    }
  }
  return $best
}

#-----------------------------------------------------------------------------
# Spare cells
#-----------------------------------------------------------------------------

# Collect the unused spare gates and flops
# Every input of an unused spare is on a tie cell's net and its output is open.
proc respin_tied { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return 0
  }
  set driver [respin_driver $net]
  return [expr { $driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] }]
}

set spare_gates [dict create]
set round_gates [dict create]
set spare_flops {}
foreach inst [$block getInsts] {
  if { ![regexp {^spare_([^_]+)_([a-z0-9]+)_([0-9]+)$} [respin_name $inst] -> group kind] || [string match tie* $kind] } {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [$iterm isInputSignal] && $pin ne "CLK" && ![respin_tied $iterm] } {
      set unused 0
    }
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [respin_loads [$iterm getNet]] > 0 } {
      set unused 0
    }
  }
  if { !$unused } {
    respin_fail "spare [$inst getName] is already in use"
  }
  if { $kind eq "flop" } {
    lappend spare_flops $inst
  } elseif { [string match round* $group] } {
    dict lappend round_gates $kind $inst
  } else {
    dict lappend spare_gates $kind $inst
  }
}
respin_note "spares: [llength $spare_flops] flops, rounding cluster [join [lmap {kind insts} $round_gates { format {%d %s} [llength $insts] $kind }] {, }], groups [join [lmap {kind insts} $spare_gates { format {%d %s} [llength $insts] $kind }] {, }]"

set used_spares [dict create]
set touched_nets [dict create]

# Take the unused spare of a kind nearest a point
proc respin_take { pool_name kind point change } {
  upvar #0 $pool_name pool
  if { ![dict exists $pool $kind] || [llength [dict get $pool $kind]] == 0 } {
    respin_fail "no unused spare $kind left"
  }
  set best -1
  set best_distance 1e12
  set index 0
  foreach inst [dict get $pool $kind] {
    set distance [respin_distance [respin_center $inst] $point]
    if { $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set inst [lindex [dict get $pool $kind] $best]
  dict set pool $kind [lreplace [dict get $pool $kind] $best $best]
  dict lappend ::used_spares $change $inst
  $inst setDoNotTouch 0
  return $inst
}

proc respin_touch { net } {
  if { $net ne "NULL" } {
    dict set ::touched_nets [$net getName] 1
  }
}

proc respin_connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    respin_fail "[$inst getName] has no pin $pin"
  }
  respin_touch [$iterm getNet]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  respin_touch $net
}

# Give a spare's output a new net
proc respin_output { inst pin name } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] ne "NULL" } {
    respin_fail "output $pin of spare [$inst getName] is already on [[$iterm getNet] getName]"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net eq "NULL" } {
    respin_fail "net $name exists already"
  }
  $iterm connect $net
  respin_touch $net
  return $net
}

# Build a two-input spare gate
proc respin_gate { change kind a b name point } {
  set inst [respin_take ::spare_gates $kind $point $change]
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  foreach pin $pins net [list $a $b] {
    respin_connect $inst $pin [respin_tap $net [respin_center $inst]]
  }
  set output [expr { $kind in {and2 xor2} ? "X" : "Y" }]
  return [respin_output $inst $output $name]
}

proc respin_inverter { change a name point } {
  set inst [respin_take ::spare_gates inv $point $change]
  respin_connect $inst A [respin_tap $a [respin_center $inst]]
  return [respin_output $inst Y $name]
}

# Three-input spare gate, inputs A1, A2, B1
proc respin_gate3 { change kind a1 a2 b1 name point } {
  set inst [respin_take ::spare_gates $kind $point $change]
  foreach pin {A1 A2 B1} net [list $a1 $a2 $b1] {
    respin_connect $inst $pin [respin_tap $net [respin_center $inst]]
  }
  return [respin_output $inst Y $name]
}

# Rename nets that share a name with an instance
# The base's leaf buffers (saloum_clkleaf_N) drive nets of their own name, and
# a Verilog netlist cannot hold both, so the sign-off could not read the
# netlist. A net's name has no shape, so the layout stays as it is.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    if { [$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net] } {
      respin_fail "net $name shares its name with an instance and cannot be renamed"
    }
    incr renamed
  }
}
respin_note "renamed $renamed nets that shared a name with an instance"

# Editing starts here: routing follows every change from now on
if { $route } {
  set fills [llength [$block getFills]]
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }
  respin_note "removed $fills metal fill shapes, to be filled again after routing"
  source $::env(SALOUM_FLOW)/route_layers.tcl
  global_route -start_incremental
}

#-----------------------------------------------------------------------------
# Rounding: table word = trunc_value_q[12:1] + trunc_value_q[0]
#-----------------------------------------------------------------------------

respin_note "rounding"

# Find the truncation register by name
# Synthesis names the flops after the port that they drive, trunc_value.
set trunc [dict create]
foreach item $flops {
  lassign $item name inst
  if { [regexp {^u_coef\.trunc_value(?:_q)?\[([0-9]+)\]} $name -> bit] } {
    if { [dict exists $trunc $bit] } {
      respin_fail "two truncation flops for bit $bit"
    }
    dict set trunc $bit $inst
  }
}
if { [lsort -integer [dict keys $trunc]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12} } {
  respin_fail "truncation flops found for bits [lsort -integer [dict keys $trunc]], expected 0 to 12"
}
set trunc_q [dict create]
set trunc_root [dict create]
dict for {bit inst} $trunc {
  dict set trunc_q $bit [[$inst findITerm Q] getNet]
  dict set trunc_root [[$inst findITerm Q] getNet] $bit
}
respin_note "  13 truncation flops, u_coef.trunc_value\[0\] to \[12\]"

# Find the table words' functional D pins whose driver traces back to the register
set word_pins [dict create]
foreach item $flops {
  lassign $item name inst
  set data [$inst findITerm D]
  if { $data eq "NULL" || [$data getNet] eq "NULL" } {
    continue
  }
  set path [respin_trace_back [$data getNet]]
  set root [lindex $path end]
  set driver [respin_driver $root]
  if { $driver eq "NULL" || ![dict exists $trunc_root $root] } {
    continue
  }
  set bit [dict get $trunc_root $root]
  if { ![regexp {word_q\[([0-9]+)\]} $name -> index] || $index + 1 != $bit } {
    respin_fail "$name takes trunc_value_q\[$bit\] through buffers, but is not a word_q\[[expr { $bit - 1 }]\] flop"
  }
  dict lappend word_pins $bit [list $data $path]
}
set bits [lsort -integer [dict keys $word_pins]]
if { $bits ne {1 2 3 4 5 6 7 8 9 10 11 12} } {
  respin_fail "word_q D pins trace back to truncation bits $bits, expected 1 to 12"
}
foreach bit $bits {
  if { [llength [dict get $word_pins $bit]] != 8 } {
    respin_fail "[llength [dict get $word_pins $bit]] word_q D pins take trunc_value_q\[$bit\], expected 8 (two sets of four groups)"
  }
}
respin_note "  96 word_q D pins, 8 for each of trunc_value_q\[12:1\]"

# A net is pure when every load behind it, through buffers, is a word_q D pin of the bit
proc respin_pure { net word_iterms } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [lsearch -exact $word_iterms $iterm] >= 0 } {
      continue
    }
    set inst [$iterm getInst]
    if { ![respin_is_buffer $inst] || [[$inst findITerm X] getNet] eq "NULL" || ![respin_pure [[$inst findITerm X] getNet] $word_iterms] } {
      return 0
    }
  }
  foreach bterm [$net getBTerms] {
    return 0
  }
  return 1
}

# Choose the pins to move for each bit
# A buffer that serves only the bit's word_q pins moves with them, so the
# repair's buffering stays; other word_q pins move by themselves.
set move_pins [dict create]
foreach bit $bits {
  set word_iterms [lmap item [dict get $word_pins $bit] { lindex $item 0 }]
  set moves {}
  foreach item [dict get $word_pins $bit] {
    lassign $item data path
    set move $data
    for { set index 0 } { $index < [llength $path] - 1 } { incr index } {
      set net [lindex $path $index]
      if { [respin_pure $net $word_iterms] } {
        set driver [respin_driver $net]
        if { $driver ne "NULL" && [respin_is_buffer [$driver getInst]] } {
          set move [[$driver getInst] findITerm A]
        }
      }
    }
    if { [lsearch -exact $moves $move] < 0 } {
      lappend moves $move
    }
  }
  if { [llength $moves] > 8 } {
    respin_fail "table word bit [expr { $bit - 1 }] needs [llength $moves] loads on its XOR, over the fanout limit of 8"
  }
  dict set move_pins $bit $moves
}

# Assign the rounding cluster's gates
if { ![dict exists $round_gates xor2] || [llength [dict get $round_gates xor2]] < 12 || ![dict exists $round_gates and2] || [llength [dict get $round_gates and2]] < 11 } {
  respin_fail "the rounding cluster needs 12 xor2 and 11 and2 spares"
}
proc respin_bit_point { bits } {
  set sum_x 0.0
  set sum_y 0.0
  foreach bit $bits {
    lassign [respin_center [dict get $::trunc $bit]] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list [expr { $sum_x / [llength $bits] }] [expr { $sum_y / [llength $bits] }]]
}

# Move the word_q loads onto the XOR outputs first, which frees room on the register's nets
set xors [dict create]
for { set position 0 } { $position < 12 } { incr position } {
  set inst [respin_take ::round_gates xor2 [respin_bit_point [list $position [expr { $position + 1 }]]] rounding]
  dict set xors $position $inst
  set word_net [respin_output $inst X "respin_table_word_$position"]
  foreach iterm [dict get $move_pins [expr { $position + 1 }]] {
    respin_connect [$iterm getInst] [[$iterm getMTerm] getName] $word_net
  }
}

# Ripple carry: carry[0] is the half bit, carry[n] = trunc_value_q[n] & carry[n-1]
set carry [dict create 0 [dict get $trunc_q 0]]
for { set position 1 } { $position < 12 } { incr position } {
  set inst [respin_take ::round_gates and2 [respin_bit_point [list $position [expr { $position - 1 }]]] rounding]
  respin_connect $inst A [respin_tap [dict get $trunc_q $position] [respin_center $inst]]
  respin_connect $inst B [respin_tap [dict get $carry [expr { $position - 1 }]] [respin_center $inst]]
  dict set carry $position [respin_output $inst X "respin_round_carry_$position"]
}

# Sum: table_word[n] = trunc_value_q[n+1] ^ carry[n]
dict for {position inst} $xors {
  respin_connect $inst A [respin_tap [dict get $trunc_q [expr { $position + 1 }]] [respin_center $inst]]
  respin_connect $inst B [respin_tap [dict get $carry $position] [respin_center $inst]]
}

# Check that every word_q D pin now traces back to its XOR
dict for {bit items} $word_pins {
  foreach item $items {
    set root [lindex [respin_trace_back [[lindex $item 0] getNet]] end]
    set driver [respin_driver $root]
    if { $driver eq "NULL" || [$driver getInst] ne [dict get $xors [expr { $bit - 1 }]] } {
      respin_fail "[[[lindex $item 0] getInst] getName]/D does not reach the rounding XOR of bit [expr { $bit - 1 }]"
    }
  }
}
set moved 0
dict for {bit moves} $move_pins {
  incr moved [llength $moves]
}
respin_note "  $moved pins moved onto the 12 XOR outputs (D pins and buffers that serve only word_q)"

#-----------------------------------------------------------------------------
# Sticky overrun bit in STATUS bit 0
#-----------------------------------------------------------------------------

respin_note "sticky overrun bit"

# Find the registers by name
set event_net [respin_q {^u_align_ctrl\.overrun_event_q(\$|$)}]
set request_net [respin_q {^u_csr_regs\.u_req_sync\.q(\$|$)}]
set ack_net [respin_q {^u_csr_regs\.core_ack(\$|$)}]
set we_flop [respin_flop {^u_csr_front\.core_we(\$|$)}]
set we_net [[$we_flop findITerm Q] getNet]
set address_nets {}
for { set bit 0 } { $bit < 8 } { incr bit } {
  lappend address_nets [respin_q "^u_csr_front\\.core_addr\\\[$bit\\\](\\\$|\$)"]
}
set read_flop [respin_flop {^u_csr_regs\.core_rdata\[0\](\$|$)}]
set read_data [$read_flop findITerm D]
if { [$read_data getNet] eq "NULL" } {
  respin_fail "u_csr_regs.core_rdata\[0\] has no D net"
}
set synced_net [respin_q {^u_core_reset\.u_sync\.q(\$|$)}]

# Take the spare flop nearest the read data bit 0 for the sticky bit
proc respin_clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 100 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [respin_driver $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_*lgcp_* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return none
}
set tree_built 0
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]] } {
    set tree_built 1
    break
  }
}

# Sort the spare flops by clock
set core_spares {}
set csr_spares {}
foreach inst $spare_flops {
  switch [respin_clock_root [$inst findITerm CLK]] {
    clk_core { lappend core_spares $inst }
    clk_csr { lappend csr_spares $inst }
    default { respin_fail "spare flop [$inst getName] reaches neither clock port" }
  }
}
respin_note "  spare flops: [llength $core_spares] on clk_core, [llength $csr_spares] on clk_csr"

set read_point [respin_center $read_flop]
set sticky_flop NULL
set nearest 1e12
foreach inst $core_spares {
  set distance [respin_distance [respin_center $inst] $read_point]
  if { $distance < $nearest } {
    set nearest $distance
    set sticky_flop $inst
  }
}
if { $sticky_flop eq "NULL" || $nearest > 50.0 } {
  respin_fail "no clk_core spare flop within 50 um of u_csr_regs.core_rdata\[0\]"
}
set leaf_driver [respin_driver [[$sticky_flop findITerm CLK] getNet]]
if { $tree_built && ($leaf_driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$leaf_driver getInst] getMaster] getName]]) } {
  respin_fail "spare flop [$sticky_flop getName] is not on a leaf of the clk_core tree"
}
dict lappend used_spares sticky $sticky_flop
set sticky_point [respin_center $sticky_flop]
respin_note "  sticky bit: spare flop [$sticky_flop getName], [format %.1f $nearest] um from [$read_flop getName]"
set sticky_net [respin_output $sticky_flop Q respin_overrun_sticky]

# Find the core reset after its test-mode bypass
# rst_n = test_mode ? rst_core_n : synchronized rst_core_n
set test_net [respin_port_net test_mode]
set reset_port_net [respin_port_net rst_core_n]
set matches [respin_find "core reset" [list $synced_net $test_net $reset_port_net] {($v(1) & $v(2)) | (~$v(1) & $v(0))} [respin_fanout [list $synced_net] 5]]

# Find the address decode, the write strobe and the read enable, or build them
# Each is used where it exists with room for a load; a missing one is built from spares.
set address_matches [respin_find "core_addr == 0x02" $address_nets {$v(1) & ~($v(0) | $v(2) | $v(3) | $v(4) | $v(5) | $v(6) | $v(7))} [respin_fanout $address_nets 4]]
set strobe_support [list $request_net $ack_net $we_net]
set strobe_candidates [respin_fanout $strobe_support 3]
set write_matches [respin_find "write strobe" $strobe_support {$v(0) & ~$v(1) & $v(2)} $strobe_candidates]
# The core serves nothing in reset, so the read enable holds the core reset as well
set reset_match [lindex [lsort -integer -index 1 $matches] 0]
if { $reset_match eq "" } {
  respin_fail "no net carries the core reset"
}
lassign $reset_match reset_net reset_polarity
set read_target [expr { $reset_polarity ? {$v(0) & ~$v(1) & ~$v(2) & ~$v(3)} : {$v(0) & ~$v(1) & ~$v(2) & $v(3)} }]
set read_matches [respin_find "read enable" [list $request_net $ack_net $we_net $reset_net] $read_target $strobe_candidates]

# Take the polarity asked for, or invert the other one, or build it
proc respin_signal { change label matches inverted point build } {
  set match [respin_pick $matches $inverted $point]
  if { $match ne "" && [lindex $match 1] == $inverted } {
    respin_note "  $label: existing net [[lindex $match 0] getName]"
    return [lindex $match 0]
  }
  if { $match ne "" } {
    respin_note "  $label: inverted from existing net [[lindex $match 0] getName]"
    return [respin_inverter $change [lindex $match 0] respin_[string map {" " _ "=" "" "0x" ""} $label] $point]
  }
  respin_note "  $label: built from spares"
  return [uplevel 1 $build]
}

set reset_b [respin_signal sticky "core reset inverted" $matches 1 $sticky_point { respin_fail "no net with room for a load carries the core reset" }]
set address_two [respin_signal sticky "address two" $address_matches 0 $sticky_point {
  set high_a [respin_gate sticky nor2 [lindex $address_nets 7] [lindex $address_nets 6] respin_address_high_a $sticky_point]
  set high_b [respin_gate sticky nor2 [lindex $address_nets 5] [lindex $address_nets 4] respin_address_high_b $sticky_point]
  set high_c [respin_gate sticky nor2 [lindex $address_nets 3] [lindex $address_nets 2] respin_address_high_c $sticky_point]
  set address_1_b [respin_inverter sticky [lindex $address_nets 1] respin_address_1_b $sticky_point]
  set low [respin_gate sticky nor2 [lindex $address_nets 0] $address_1_b respin_address_low $sticky_point]
  set high_ab_b [respin_gate sticky nand2 $high_a $high_b respin_address_high_ab_b $sticky_point]
  set low_c_b [respin_gate sticky nand2 $high_c $low respin_address_low_c_b $sticky_point]
  respin_gate sticky nor2 $high_ab_b $low_c_b respin_address_two $sticky_point
}]
set write [respin_signal sticky "write strobe" $write_matches 0 $sticky_point {
  set request_we_b [respin_gate sticky nand2 $we_net $request_net respin_request_we_b $sticky_point]
  respin_gate sticky nor2 $request_we_b $ack_net respin_write $sticky_point
}]
set read_b [respin_signal sticky "read enable inverted" $read_matches 1 $sticky_point {
  set idle [respin_gate sticky nor2 $we_net $ack_net respin_read_idle $sticky_point]
  set request_idle_b [respin_gate sticky nand2 $idle $request_net respin_read_request_b $sticky_point]
  set read [respin_gate sticky nor2 $request_idle_b $reset_b respin_read $sticky_point]
  respin_inverter sticky $read respin_read_b $sticky_point
}]

# Capture write data bit 0, which the base reads nowhere
# Synthesis removed u_csr_front.core_wdata[0] from the base, so the spare flop
# on clk_csr beside core_we takes its place: D = enable ? csr_wdata[0] : Q, with
# the enable of the other write data bits. The flop is on the clk_csr tree
# already, so no clock pin moves.
set wdata_point [respin_center $we_flop]
set wdata_flop NULL
set nearest 1e12
foreach inst $csr_spares {
  set distance [respin_distance [respin_center $inst] $wdata_point]
  if { $distance < $nearest } {
    set nearest $distance
    set wdata_flop $inst
  }
}
if { $wdata_flop eq "NULL" } {
  respin_fail "the base has no spare flop on clk_csr for write data bit 0"
}
if { $nearest > 50.0 } {
  respin_fail "the clk_csr spare flop [$wdata_flop getName] lies [format %.1f $nearest] um from [$we_flop getName], more than 50 um"
}
set leaf_driver [respin_driver [[$wdata_flop findITerm CLK] getNet]]
if { $tree_built && ($leaf_driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$leaf_driver getInst] getMaster] getName]]) } {
  respin_fail "spare flop [$wdata_flop getName] is not on a leaf of the clk_csr tree"
}
dict lappend used_spares sticky $wdata_flop
respin_note "  write data bit 0: spare flop [$wdata_flop getName], [format %.1f $nearest] um from [$we_flop getName], clocked from [[[$wdata_flop findITerm CLK] getNet] getName]"
set wdata_point [respin_center $wdata_flop]

# Find the write data capture enable at the D pin of core_we
# The enable is the net that, taken as a free input, makes D = enable ? csr_we : Q.
set we_data [[$we_flop findITerm D] getNet]
set we_port [respin_port_net csr_we]
set excluded [concat [respin_copies $we_net] [respin_copies $we_port]]
set enable_matches {}
foreach candidate [respin_fanin $we_data 4] {
  if { [lsearch -exact $excluded $candidate] >= 0 } {
    continue
  }
  respin_support [list $we_net $we_port $candidate]
  set table [respin_table $we_data]
  if { $table eq [expr { (($::respin_var(2) & $::respin_var(1)) | (~$::respin_var(2) & $::respin_var(0))) & $::respin_mask }] } {
    lappend enable_matches [list $candidate 0]
  } elseif { $table eq [expr { ((~$::respin_var(2) & $::respin_var(1)) | ($::respin_var(2) & $::respin_var(0))) & $::respin_mask }] } {
    lappend enable_matches [list $candidate 1]
  }
}
respin_note "  write data capture enable: [llength $enable_matches] nets[join [lmap match $enable_matches { format { %s%s} [expr { [lindex $match 1] ? "!" : "" }] [[lindex $match 0] getName] }] {}]"
set capture_b [respin_signal sticky "capture enable inverted" $enable_matches 1 $wdata_point { respin_fail "no write data capture enable found at [$we_flop getName]/D" }]

# D = capture ? csr_wdata[0] : Q
# The port has no buffer in the base, and no spare is one, so an inverter
# beside the pin takes the port.
set wdata_net [respin_output $wdata_flop Q respin_write_data_0]
set wdata_port [respin_port_net {csr_wdata[0]}]
set port_b [respin_inverter sticky $wdata_port respin_write_data_port_b [respin_net_point $wdata_port]]
set take [respin_gate sticky nor2 $capture_b $port_b respin_write_data_take $wdata_point]
set next_b [respin_gate3 sticky a21oi $capture_b $wdata_net $take respin_write_data_next_b $wdata_point]
set wdata_next [respin_inverter sticky $next_b respin_write_data_next $wdata_point]
respin_connect $wdata_flop D $wdata_next

# Next state: reset ? 0 : event | (sticky & !(write & address two & wdata[0]))
set write_two_b [respin_gate sticky nand2 $write $address_two respin_write_two_b $sticky_point]
set write_two [respin_inverter sticky $write_two_b respin_write_two $sticky_point]
set clear_b [respin_gate sticky nand2 $write_two $wdata_net respin_overrun_clear_b $sticky_point]
set hold_b [respin_gate3 sticky a21oi $sticky_net $clear_b $event_net respin_overrun_hold_b $sticky_point]
set sticky_next [respin_gate sticky nor2 $hold_b $reset_b respin_overrun_next $sticky_point]
respin_connect $sticky_flop D $sticky_next

# Read data bit 0: D | (read enable & address two & sticky)
set old_data [$read_data getNet]
$read_data disconnect
respin_touch $old_data
set old_data_b [respin_inverter sticky $old_data respin_read_data_0_b $sticky_point]
set status_b [respin_gate sticky nand2 $address_two $sticky_net respin_status_0_b $sticky_point]
set new_data [respin_gate3 sticky o21ai $read_b $status_b $old_data_b respin_read_data_0 $sticky_point]
respin_connect $read_flop D $new_data

#-----------------------------------------------------------------------------
# Scan chains
#-----------------------------------------------------------------------------

respin_note "scan chains"

# Read the base chain report
set chains [dict create]
set chain_clock [dict create]
set report [open $::env(RESPIN_BASE_CHAINS)]
while { [gets $report line] >= 0 } {
  if { [string match #* $line] || [string trim $line] eq "" } {
    continue
  }
  set fields [split $line "\t"]
  if { [llength $fields] != 4 } {
    respin_fail "chain report line not understood: $line"
  }
  lassign $fields chain position name clock
  if { [llength [expr { [dict exists $chains $chain] ? [dict get $chains $chain] : {} }]] != $position } {
    respin_fail "chain report: chain $chain position $position out of order"
  }
  dict lappend chains $chain $name
  dict set chain_clock $chain $clock
}
close $report

# Insert a flop after the nearest member of the given chains
# A member on the flop's own clock net comes first, so the new link has the
# least skew. The scan input after that member moves to the flop's Q.
proc respin_join { flop chain_list } {
  set block [ord::get_db_block]
  set point [respin_center $flop]
  set clock [[$flop findITerm CLK] getNet]
  set best ""
  set best_score 1e12
  foreach chain $chain_list {
    set position 0
    foreach name [dict get $::chains $chain] {
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        respin_fail "chain $chain: no instance $name"
      }
      set score [expr { [respin_distance [respin_center $inst] $point] + ([[$inst findITerm CLK] getNet] eq $clock ? 0 : 1e6) }]
      if { $score < $best_score } {
        set best [list $chain $position $inst]
        set best_score $score
      }
      incr position
    }
  }
  lassign $best chain position member
  set member_q [[$member findITerm Q] getNet]
  set names [dict get $::chains $chain]

  # Find the scan input that the member feeds
  if { $position + 1 < [llength $names] } {
    set next [[$block findInst [lindex $names [expr { $position + 1 }]]] findITerm SCD]
  } else {
    set next NULL
    set gate [respin_driver [lindex [respin_trace_back [[$block findBTerm "scan_out\[$chain\]"] getNet]] end]]
    if { $gate ne "NULL" } {
      foreach iterm [[$gate getInst] getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [lindex [respin_trace_back [$iterm getNet]] end] eq $member_q } {
          set next $iterm
        }
      }
    }
  }
  if { $next eq "NULL" || [lindex [respin_trace_back [$next getNet]] end] ne $member_q } {
    respin_fail "chain $chain: the scan path after [$member getName] is not wired as the chain report says"
  }

  # Rewire
  set link [$next getNet]
  set scan_enable [[$member findITerm SCE] getNet]
  respin_connect [$next getInst] [[$next getMTerm] getName] [[$flop findITerm Q] getNet]
  respin_connect $flop SCD $link
  respin_connect $flop SCE [respin_tap $scan_enable $point]
  dict set ::chains $chain [linsert $names [expr { $position + 1 }] [$flop getName]]
  respin_note "  [$flop getName] joins chain $chain after [$member getName] (position [expr { $position + 1 }]), [format %.1f [respin_distance [respin_center $member] $point]] um away[expr { [[$member findITerm CLK] getNet] eq $clock ? ", same clock net" : "" }]"
}

# The sticky flop joins a shortest core chain, so the core chains stay balanced
set core_lengths [dict create]
foreach chain {0 1 2 3 4 5 6} {
  dict set core_lengths $chain [llength [dict get $chains $chain]]
}
set shortest [tcl::mathfunc::min {*}[dict values $core_lengths]]
respin_join $sticky_flop [dict keys [dict filter $core_lengths value $shortest]]
respin_join $wdata_flop {7}

# Write the chain report in the flow's format
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain\tposition\tinstance\tclock"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $report "$chain\t$position\t$name\t[dict get $chain_clock $chain]"
    incr position
  }
}
close $report
respin_note "  chain lengths [join [lmap chain [lsort -integer [dict keys $chains]] { format %d:%d $chain [llength [dict get $chains $chain]] }]], written to $::env(REPORTS_DIR)/scan_chains.txt"

#-----------------------------------------------------------------------------
# Checks
#-----------------------------------------------------------------------------

# Count the spares of each change
foreach change {rounding sticky} {
  set insts [expr { [dict exists $used_spares $change] ? [dict get $used_spares $change] : {} }]
  set kinds [dict create]
  foreach inst $insts {
    regexp {^spare_[^_]+_([a-z0-9]+)_} [respin_name $inst] -> kind
    dict incr kinds $kind
  }
  respin_note "$change uses [llength $insts] spare cells: [join [lmap {kind count} $kinds { format {%d %s} $count $kind }] {, }]"
  if { [llength $insts] > 30 } {
    respin_fail "$change uses [llength $insts] spare cells, more than 30"
  }
}

# Keep the used gates dont_touch, as every spare gate is
dict for {change insts} $used_spares {
  foreach inst $insts {
    if { [$inst findITerm CLK] eq "NULL" } {
      $inst setDoNotTouch 1
    }
  }
}

# Compare every instance's master, origin and orientation with the base
proc respin_check_placement { label } {
  set after [respin_placement [ord::get_db_block]]
  set differences {}
  dict for {name place} $::placement_before {
    if { ![dict exists $after $name] } {
      lappend differences "$name removed"
    } elseif { [dict get $after $name] ne $place } {
      lappend differences "$name changed from $place to [dict get $after $name]"
    }
  }
  dict for {name place} $after {
    if { ![dict exists $::placement_before $name] } {
      lappend differences "$name added"
    }
  }
  if { [llength $differences] > 0 } {
    respin_fail "$label: [llength $differences] instances differ from the base: [lrange $differences 0 4]"
  }
  respin_note "$label: all [dict size $after] instances keep their master, origin and orientation"
}
respin_check_placement "after the netlist changes"

# Check that no clock pin has changed its net
set moved_clocks {}
dict for {pin net} [respin_clock_pins $block] {
  if { ![dict exists $clock_pins_before $pin] || [dict get $clock_pins_before $pin] ne $net } {
    lappend moved_clocks $pin
  }
}
if { [llength $moved_clocks] > 0 } {
  respin_fail "[llength $moved_clocks] clock pins changed their net: [lrange $moved_clocks 0 4]"
}
respin_note "after the netlist changes: all [dict size $clock_pins_before] clock pins keep their net"
respin_note "[dict size $touched_nets] nets touched"

#-----------------------------------------------------------------------------
# Routing
#-----------------------------------------------------------------------------

# Report the worst path through each change
# Placement estimates ahead of routing, global-route estimates after it; the
# sign-off's extracted timing is the one that counts.
proc respin_paths { label file } {
  if { $::tree_built } {
    set_propagated_clock [all_clocks]
  }
  foreach {change pattern} {rounding respin_table_word_* "sticky bit" respin_overrun_next "read data bit 0" respin_read_data_0 "write data bit 0" respin_write_data_next} {
    set path [lindex [find_timing_paths -through [get_nets $pattern] -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if { [llength $path] == 0 } {
      respin_fail "no timed path through $pattern"
    }
    respin_note [format "  %s, %s: setup slack %.3f ns at %s" $label $change [expr { [$path slack] * 1e9 }] [get_full_name [$path pin]]]
  }
  report_checks -through [get_nets {respin_table_word_* respin_overrun_next respin_read_data_0 respin_write_data_next}] \
    -path_delay min_max -group_path_count 4 -fields {slew cap fanout} -digits 3 > $file
}

if { !$route } {
  estimate_parasitics -placement
  respin_paths "placement estimate" $::env(REPORTS_DIR)/respin_paths.rpt
  write_db $::env(RESULTS_DIR)/respin_unrouted.odb
  write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/respin_unrouted.v
  respin_note "routing skipped; wrote respin_unrouted.odb and respin_unrouted.v"
  close $::respin_report
  exit 0
}

# Route the touched nets again
proc respin_destroy_wire { net } {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}
set destroyed 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    incr destroyed [respin_destroy_wire $net]
  }
}
respin_note "wires of $destroyed touched nets destroyed"
global_route -end_incremental

# Detailed route
# The router can stop with DRT-1231 (a pin without an access point) on a net
# that was not touched. The wires of that instance's nets are removed too and
# the route repeated.
proc respin_detailed_route { } {
  set block [ord::get_db_block]
  set drt_args [list -output_drc $::env(REPORTS_DIR)/respin_drc.rpt -verbose 1]
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { detailed_route {*}$drt_args } message] } {
      break
    }
    if { $attempt == 4 || ![regexp {Pin (\S+)/(\S+) does not have access point} $message -> inst_name pin_name] } {
      respin_fail "detailed_route stopped: $message"
    }
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      respin_fail "detailed_route stopped on an unknown instance: $message"
    }
    set cleared {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [respin_destroy_wire $net] } {
        lappend cleared [$net getName]
      }
    }
    respin_note "detailed_route attempt $attempt stopped with DRT-1231 at $inst_name/$pin_name; wires removed: $cleared"
  }
  if { ![design_is_routed] } {
    write_db $::env(RESULTS_DIR)/respin_unrouted_nets.odb
    respin_fail "the design has unrouted nets"
  }
  set violations 0
  if { [file exists $::env(REPORTS_DIR)/respin_drc.rpt] } {
    set drc [open $::env(REPORTS_DIR)/respin_drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read $drc]]]
    close $drc
  }
  respin_note "detailed route: $violations violations"
  if { $violations > 0 } {
    write_db $::env(RESULTS_DIR)/respin_drc_failed.odb
    respin_fail "detailed route left $violations violations ($::env(REPORTS_DIR)/respin_drc.rpt)"
  }
}
respin_detailed_route

# Read the antenna report: each violating net's worst pin, ratio and limit
proc respin_antenna_report { file } {
  set violations [dict create]
  set source [open $file]
  set previous ""
  foreach line [split [read $source] "\n"] {
    if { [regexp {^Net: (\S+)} $line -> net] } {
      continue
    }
    if { [regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst_name pin] } {
      continue
    }
    if { [string match *VIOLATED* $line] && [regexp {ratio:\s+([0-9.]+)} $previous -> ratio] && [regexp {ratio:\s+([0-9.]+)} $line -> limit] } {
      set excess [expr { $ratio / $limit }]
      if { ![dict exists $violations $net] || [lindex [dict get $violations $net] 1] < $excess } {
        dict set violations $net [list $inst_name $excess]
      }
    }
    set previous $line
  }
  close $source
  return $violations
}

# Give antenna-violating nets more gate area
# A trunc_value_q net that lost its word_q pins keeps its long wire to the
# register read multiplexer with less gate area, and the overrun event is a new
# long net to one gate, so both can break the antenna ratio. A diode would be a
# new cell, so the inputs of unused spare gates beside the violating pin go on
# the net, and the net is routed again.
for { set round 1 } { $round <= 3 } { incr round } {
  set report $::env(REPORTS_DIR)/respin_antennas.log
  set count [check_antennas -report_file $report]
  respin_note "antenna check $round: $count violating nets"
  if { $count == 0 || $round == 3 } {
    break
  }
  set violations [respin_antenna_report $report]
  if { [dict size $violations] == 0 } {
    respin_fail "check_antennas reports $count nets, but $report names none"
  }
  global_route -start_incremental
  dict for {name item} $violations {
    lassign $item inst_name excess
    set net [$block findNet $name]
    set inst [$block findInst $inst_name]
    if { $net eq "NULL" || $inst eq "NULL" } {
      respin_fail "antenna report names $name at $inst_name, which the database does not hold"
    }
    set change sticky
    if { [dict exists $trunc_root $net] || [string match respin_round* $name] || [string match respin_table* $name] } {
      set change rounding
    }
    # In spare XOR2s, both inputs each, whose two inputs hold 1.8 times the
    # gate area of a NAND2's (0.887 against 0.484 um2 in the kit's LEF): the
    # most gate area for each load under the fanout limit of 8, and one spare
    # and one wire where NAND2s would need two. The inputs of a NAND2 are
    # taken to cover 1.5 times the limit, so an XOR2 covers 2.7 times and,
    # with one load left, one XOR2 input half that. In R52's respin two NAND2s
    # on trunc_value_q[12] (1.88 times the limit) left it violating with no
    # room for another load.
    set needed [expr { $excess / 1.5 }]
    while { $needed > 0 } {
      set room [expr { 8 - [respin_loads $net] }]
      if { $room < 1 } {
        respin_fail "antenna net $name has no room for another load"
      }
      if { $room >= 2 } {
        lassign {xor2 {A B} 1.8} kind pins worth
      } else {
        lassign {xor2 {A} 0.9} kind pins worth
      }
      set load [respin_take ::spare_gates $kind [respin_center $inst] $change]
      foreach pin $pins {
        respin_connect $load $pin $net
      }
      $load setDoNotTouch 1
      set needed [expr { $needed - $worth }]
      respin_note "  $name: ratio [format %.2f $excess] times the limit at $inst_name; input [join $pins { and }] of [$load getName] ([format %.1f [respin_distance [respin_center $load] [respin_center $inst]]] um away) added ($change)"
    }
    respin_destroy_wire $net
  }
  global_route -end_incremental
  respin_detailed_route
}
foreach change {rounding sticky} {
  set insts [expr { [dict exists $used_spares $change] ? [dict get $used_spares $change] : {} }]
  respin_note "$change uses [llength $insts] spare cells after the antenna repair"
  if { [llength $insts] > 30 } {
    respin_fail "$change uses [llength $insts] spare cells, more than 30"
  }
}
respin_check_placement "after routing"
if { [catch { estimate_parasitics -global_routing }] } {
  estimate_parasitics -placement
  respin_paths "placement estimate" $::env(REPORTS_DIR)/respin_paths.rpt
} else {
  respin_paths "global-route estimate" $::env(REPORTS_DIR)/respin_paths.rpt
}

# Fill the metal again and write the variant's fill stage
source [file join $::env(SALOUM_FLOW) metal_fill.tcl]
saloum_metal_fill
respin_note "metal fill: [llength [$block getFills]] shapes"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESPIN_BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
respin_note "wrote $::env(RESULTS_DIR)/6_1_fill.odb and 6_1_fill.sdc"
close $::respin_report
