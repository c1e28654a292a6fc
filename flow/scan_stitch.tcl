# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back to its port
# Returns the port name (empty if none is reached) and the number of inverters passed.
proc scan_clock_root { iterm } {
  set net [$iterm getNet]
  set inversions 0
  for { set depth 0 } { $depth < 100 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match sg13g2_*lgcp_* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_(buf|dlygate)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^sg13g2_inv_} $master_name] } {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $inversions]
}

# Follow a net forward through a lone buffer
# Port buffers sit between scan_in and scan_en and their loads.
proc scan_forward_net { net } {
  while { [llength [$net getITerms]] == 1 } {
    set iterm [lindex [$net getITerms] 0]
    set master_name [[[$iterm getInst] getMaster] getName]
    if { ![regexp {^sg13g2_buf_} $master_name] || ![$iterm isInputSignal] } {
      break
    }
    set next [[[$iterm getInst] findITerm X] getNet]
    if { $next eq "NULL" } {
      break
    }
    set net $next
  }
  return $net
}

# Collect the scan flops and their clocks
set clock_domains {clk_core clk_csr}
set flops {}
set flop_clock [dict create]
set flop_x [dict create]
set flop_y [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^sg13g2_df} $master_name] } {
    utl::error FLW 911 "scan_stitch: [$inst getName] is not a scan flop ($master_name)"
  }
  if { [$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    utl::error FLW 912 "scan_stitch: [$inst getName] is not placed"
  }
  lassign [scan_clock_root [$inst findITerm CLK]] clock inversions
  if { [lsearch -exact $clock_domains $clock] < 0 } {
    utl::error FLW 913 "scan_stitch: clock of [$inst getName] traces to no clock port"
  }
  if { $inversions % 2 } {
    utl::error FLW 914 "scan_stitch: [$inst getName] is clocked on the falling edge of $clock"
  }
  set box [$inst getBBox]
  lappend flops $inst
  dict set flop_clock $inst $clock
  dict set flop_x $inst [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  dict set flop_y $inst [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
}

# Group synchronizer stages into units
# A unit is never split, so a chain never ends on a first stage and each first stage
# feeds only its own second stage.
set sync_patterns {{^(.*u_[^.]*sync[^.]*)\.} {^(u_core_reset|u_csr_reset)\.}}
set sync_groups [dict create]
foreach inst $flops {
  foreach pattern $sync_patterns {
    if { [regexp $pattern [$inst getName] -> prefix] } {
      dict lappend sync_groups $prefix $inst
      break
    }
  }
}
set unit_of [dict create]
set units [dict create]
dict for {prefix members} $sync_groups {
  set next_stage [dict create]
  set has_previous [dict create]
  foreach inst $members {
    set q_net [[$inst findITerm Q] getNet]
    foreach other $members {
      if { $other ne $inst && $q_net ne "NULL" && [[$other findITerm D] getNet] eq $q_net } {
        dict set next_stage $inst $other
        dict set has_previous $other 1
      }
    }
  }
  set firsts {}
  foreach inst $members {
    if { ![dict exists $has_previous $inst] } {
      lappend firsts $inst
    }
  }
  if { [llength $firsts] != 1 } {
    utl::error FLW 915 "scan_stitch: synchronizer $prefix is not one line of stages"
  }
  set ordered [lindex $firsts 0]
  while { [dict exists $next_stage [lindex $ordered end]] } {
    lappend ordered [dict get $next_stage [lindex $ordered end]]
  }
  if { [llength $ordered] != [llength $members] } {
    utl::error FLW 916 "scan_stitch: synchronizer $prefix is not one line of stages"
  }
  dict set units [lindex $ordered 0] $ordered
  foreach inst $ordered {
    dict set unit_of $inst [lindex $ordered 0]
  }
  utl::info FLW 917 "scan_stitch: synchronizer $prefix, [llength $ordered] stages kept together"
}
foreach inst $flops {
  if { [dict exists $unit_of $inst] } {
    continue
  }
  if { [string first .meta_q [$inst getName]] >= 0 } {
    utl::error FLW 929 "scan_stitch: first stage [$inst getName] is outside a synchronizer instance"
  }
  dict set units $inst [list $inst]
}

# Order each domain's units along vertical strips
# Strips alternate between south-going and north-going, with a width near the mean flop spacing.
set chain_units [dict create]
foreach clock $clock_domains {
  set domain_units {}
  set x_min 1e9
  set x_max -1e9
  set y_min 1e9
  set y_max -1e9
  set count 0
  dict for {head members} $units {
    if { [dict get $flop_clock $head] ne $clock } {
      continue
    }
    lappend domain_units $head
    foreach inst $members {
      if { [dict get $flop_clock $inst] ne $clock } {
        utl::error FLW 918 "scan_stitch: synchronizer stages of [$head getName] sit on two clocks"
      }
    }
    incr count [llength $members]
    set x [dict get $flop_x $head]
    set y [dict get $flop_y $head]
    set x_min [expr { min($x_min, $x) }]
    set x_max [expr { max($x_max, $x) }]
    set y_min [expr { min($y_min, $y) }]
    set y_max [expr { max($y_max, $y) }]
  }
  if { $count == 0 } {
    utl::error FLW 919 "scan_stitch: no scan flop on $clock"
  }
  set strip [expr { max(5.0, 1.5 * sqrt(max(1.0, ($x_max - $x_min) * ($y_max - $y_min)) / $count)) }]
  set keyed {}
  foreach head $domain_units {
    set column [expr { int(([dict get $flop_x $head] - $x_min) / $strip) }]
    set y [dict get $flop_y $head]
    set key [expr { $column % 2 ? -$y : $y }]
    lappend keyed [list $column $key $head]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  dict set chain_units $clock [lmap item $ordered { lindex $item 2 }]
  utl::info FLW 920 "scan_stitch: $clock has $count scan flops, strip width [format %.1f $strip] um"
}

# Cut the core order into seven balanced chains
# A synchronizer that straddles a cut trades places with the next single flop.
set core_chains 7
set sequence [dict get $chain_units clk_core]
set total 0
foreach head $sequence {
  incr total [llength [dict get $units $head]]
}
set base [expr { $total / $core_chains }]
set extra [expr { $total % $core_chains }]
set cut_chains {}
set cursor 0
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set target [expr { $base + ($chain < $extra ? 1 : 0) }]
  set taken {}
  set size 0
  while { $size < $target } {
    if { $cursor >= [llength $sequence] } {
      utl::error FLW 921 "scan_stitch: core flops ran out while cutting chain $chain"
    }
    set head [lindex $sequence $cursor]
    if { [llength [dict get $units $head]] > $target - $size } {
      set pick -1
      for { set index [expr { $cursor + 1 }] } { $index < [llength $sequence] } { incr index } {
        if { [llength [dict get $units [lindex $sequence $index]]] == 1 } {
          set pick $index
          break
        }
      }
      if { $pick < 0 } {
        utl::error FLW 922 "scan_stitch: chain $chain cannot be balanced around its synchronizers"
      }
      set head [lindex $sequence $pick]
      set sequence [linsert [lreplace $sequence $pick $pick] $cursor $head]
    }
    lappend taken $head
    incr size [llength [dict get $units $head]]
    incr cursor
  }
  lappend cut_chains $taken
}

# Match chains to the scan ports from west to east
proc scan_port_xy { block name } {
  set box [[$block findBTerm $name] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}
set port_order {}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  lappend port_order [list $chain [lindex [scan_port_xy $block "scan_in\[$chain\]"] 0]]
}
set chains [dict create]
foreach item [lsort -real -index 1 $port_order] taken $cut_chains {
  dict set chains [lindex $item 0] $taken
}
dict set chains $core_chains [dict get $chain_units clk_csr]

# Start each chain at its end nearer the scan input
dict for {chain taken} $chains {
  lassign [scan_port_xy $block "scan_in\[$chain\]"] in_x in_y
  lassign [scan_port_xy $block "scan_out\[$chain\]"] out_x out_y
  set first [lindex [dict get $units [lindex $taken 0]] 0]
  set last [lindex [dict get $units [lindex $taken end]] end]
  set forward [expr { abs($in_x - [dict get $flop_x $first]) + abs($in_y - [dict get $flop_y $first]) + abs($out_x - [dict get $flop_x $last]) + abs($out_y - [dict get $flop_y $last]) }]
  set backward [expr { abs($in_x - [dict get $flop_x $last]) + abs($in_y - [dict get $flop_y $last]) + abs($out_x - [dict get $flop_x $first]) + abs($out_y - [dict get $flop_y $first]) }]
  if { $backward < $forward } {
    set taken [lreverse $taken]
  }
  set members {}
  foreach head $taken {
    lappend members {*}[dict get $units $head]
  }
  dict set chains $chain $members
}

# Buffer a scan port beside its pin
# The scan ports reach no logic until the chains exist, after the flow has
# buffered its ports, so each gets its buffer here. The buffer starts at the
# pin's point inside the core, off the notch; legalization places it.
source [file join [file dirname [info script]] lshape.tcl]
set core_outline [lshape_outline core]
set port_buffer_master [$db findMaster sg13g2_buf_1]
proc scan_port_buffer { block outline master name port_net buffered_net } {
  lassign $outline core_x0 core_y0 core_x1 core_y1 notch_x notch_y
  set dbu [$block getDbUnitsPerMicron]
  lassign [scan_port_xy $block $name] x y
  set x [expr { min(max($x, $core_x0), $core_x1 - 2.0) }]
  set y [expr { min(max($y, $core_y0), $core_y1 - 4.0) }]
  if { $x > $notch_x - 2.0 && $y > $notch_y - 4.0 } {
    if { $x - $notch_x < $y - $notch_y } {
      set x [expr { $notch_x - 2.0 }]
    } else {
      set y [expr { $notch_y - 4.0 }]
    }
  }
  set buffer_name [string map {[ _ ] {}} $name]_buffer
  set buffer [odb::dbInst_create $block $master $buffer_name]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffered_net
  $buffer setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Find the scan enable after its port buffer
set scan_en_net [scan_forward_net [[$block findBTerm scan_en] getNet]]
set tie_net [$block findNet scan_tie_lo]
set gate_master [$db findMaster sg13g2_and2_1]

# Stitch each chain
# scan_out is gated by scan_en, so it stays low in functional mode.
dict for {chain members} $chains {
  set in_net [scan_forward_net [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  if { [llength [$in_net getBTerms]] != 0 } {
    set port_net $in_net
    set in_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    scan_port_buffer $block $core_outline $port_buffer_master "scan_in\[$chain\]" $port_net $in_net
  }
  set previous_net $in_net
  set length 0.0
  lassign [scan_port_xy $block "scan_in\[$chain\]"] x y
  set position 0
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set q_term [$inst findITerm Q]
    if { [$q_term getNet] eq "NULL" } {
      set new_net [odb::dbNet_create $block "scan_link_${chain}_$position"]
      $q_term connect $new_net
    }
    set previous_net [$q_term getNet]
    set length [expr { $length + abs($x - [dict get $flop_x $inst]) + abs($y - [dict get $flop_y $inst]) }]
    set x [dict get $flop_x $inst]
    set y [dict get $flop_y $inst]
    incr position
  }

  # Replace the output tie by the gate
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set sink_net [$out_port getNet]
  set path_term $out_port
  set tie_term ""
  while { $tie_term eq "" } {
    set driver ""
    foreach iterm [$sink_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      utl::error FLW 923 "scan_stitch: scan_out\[$chain\] has no tie to replace"
    }
    set driver_master [[[$driver getInst] getMaster] getName]
    if { [regexp {^sg13g2_tie} $driver_master] } {
      set tie_term $driver
    } elseif { [regexp {^sg13g2_buf_} $driver_master] } {
      set path_term [[$driver getInst] findITerm A]
      set sink_net [$path_term getNet]
    } else {
      utl::error FLW 924 "scan_stitch: scan_out\[$chain\] is driven by $driver_master, not a tie"
    }
  }
  set tie_inst [$tie_term getInst]
  if { [llength [$sink_net getITerms]] + [llength [$sink_net getBTerms]] > 2 } {
    set sink_net [odb::dbNet_create $block "scan_out_gate_$chain"]
    $path_term disconnect
    $path_term connect $sink_net
  } else {
    $tie_term disconnect
  }
  set tie_used 0
  foreach iterm [$tie_inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set tie_used 1
    }
  }
  if { !$tie_used } {
    odb::dbInst_destroy $tie_inst
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_en_net
  if { [llength [$sink_net getBTerms]] != 0 } {
    set port_net $sink_net
    set sink_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    scan_port_buffer $block $core_outline $port_buffer_master "scan_out\[$chain\]" $sink_net $port_net
  }
  [$gate findITerm X] connect $sink_net
  set last_box [[lindex $members end] getBBox]
  $gate setLocation [$last_box xMin] [$last_box yMin]
  $gate setPlacementStatus PLACED

  lassign [scan_port_xy $block "scan_out\[$chain\]"] out_x out_y
  set length [expr { $length + abs($x - $out_x) + abs($y - $out_y) }]
  dict set chain_length $chain $length
}

# Remove the scan data tie
if { $tie_net ne "NULL" } {
  set loads [expr { [llength [$tie_net getITerms]] - 1 }]
  if { $loads != 0 } {
    utl::error FLW 926 "scan_stitch: $loads scan inputs are still tied"
  }
  foreach iterm [$tie_net getITerms] {
    set tie_inst [$iterm getInst]
  }
  odb::dbInst_destroy $tie_inst
  odb::dbNet_destroy $tie_net
}

# Write the chain report
if { [info exists ::env(REPORTS_DIR)] } {
  set report_file $::env(REPORTS_DIR)/scan_chains.txt
} else {
  set report_file scan_chains.txt
}
set report [open $report_file w]
puts $report "# chain\tposition\tinstance\tclock"
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  set position 0
  foreach inst $members {
    puts $report "$chain\t$position\t[$inst getName]\t[dict get $flop_clock $inst]"
    incr position
  }
}
close $report
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  utl::info FLW 927 "scan_stitch: chain $chain on [dict get $flop_clock [lindex $members 0]], [llength $members] flops, about [format %.0f [dict get $chain_length $chain]] um"
}
utl::info FLW 928 "scan_stitch: chains written to $report_file"
