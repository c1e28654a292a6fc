# Scan chain and spare cell check

set failures 0
proc fail { message } {
  incr ::failures
  puts "FAIL $message"
}

# Find the first driver behind buffers
# Returns {port NAME}, {pin ITERM} or {none}.
proc source_of { net } {
  for { set depth 0 } { $depth < 100 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    if { ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] } {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# Trace a clock pin to its port through buffers, inverters and clock gates
proc clock_of { iterm } {
  set net [$iterm getNet]
  set inversions 0
  for { set depth 0 } { $depth < 100 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [expr { $inversions % 2 ? "[$bterm getName] falling" : [$bterm getName] }]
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
  return none
}

proc center { inst } {
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc distance { a b } {
  return [expr { hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) }]
}

proc run_check { } {
  # A respin puts spares to use: SCAN_SPARES_IN_USE=1 accepts used spare
  # gates and spare flops that have joined a chain
  set in_use [expr { [info exists ::env(SCAN_SPARES_IN_USE)] && $::env(SCAN_SPARES_IN_USE) eq "1" }]
  puts "spares in use accepted: [expr { $in_use ? "yes" : "no" }]"

  # Take the database and the chain report from the environment
  foreach name {SCAN_ODB SCAN_CHAINS} {
    if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
      fail "$name is not set to a readable file"
      return
    }
  }

  # Read the database
  puts "reading $::env(SCAN_ODB)"
  read_db $::env(SCAN_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # A database with a clock tree holds the tree's buffers
  set ::scan_routed 0
  foreach inst [$block getInsts] {
    if { [string match clkbuf_* [$inst getName]] } {
      set ::scan_routed 1
      break
    }
  }

  # Read the chain report
  puts "reading $::env(SCAN_CHAINS)"
  set chains [dict create]
  set in_chain [dict create]
  set report [open $::env(SCAN_CHAINS)]
  set line_number 0
  while { [gets $report line] >= 0 } {
    incr line_number
    if { [string match #* $line] || [string trim $line] eq "" } {
      continue
    }
    set fields [split $line "\t"]
    if { [llength $fields] != 4 || ![string is integer -strict [lindex $fields 0]] || ![string is integer -strict [lindex $fields 1]] } {
      fail "chain report line $line_number not understood: $line"
      continue
    }
    lassign $fields chain position name clock
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      fail "chain $chain position $position: no instance $name"
      continue
    }
    if { [dict exists $in_chain $name] } {
      fail "$name is in two chain places"
    }
    dict set in_chain $name $chain
    dict lappend chains $chain [list $position $inst $clock]
  }
  close $report

  # Check the chain count and clocks
  puts "checking chain count and clocks"
  set expected_clock {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_core 7 clk_csr}
  if { [lsort -integer [dict keys $chains]] ne {0 1 2 3 4 5 6 7} } {
    fail "chains found: [lsort -integer [dict keys $chains]], expected 0 to 7"
  }
  set lengths {}
  dict for {chain entries} $chains {
    if { ![dict exists $expected_clock $chain] } {
      continue
    }
    set entries [lsort -integer -index 0 $entries]
    dict set chains $chain $entries
    lappend lengths [llength $entries]
    set index 0
    set in_order 1
    foreach entry $entries {
      lassign $entry position inst clock
      if { $position != $index && $in_order } {
        fail "chain $chain: position $position where $index is expected"
        set in_order 0
      }
      incr index
      if { $clock ne [dict get $expected_clock $chain] } {
        fail "chain $chain: [$inst getName] reported on $clock"
      }
      if { [$inst findITerm SCD] eq "NULL" } {
        fail "chain $chain: [$inst getName] is not a scan flop"
        continue
      }
      set traced [clock_of [$inst findITerm CLK]]
      if { $traced ne [dict get $expected_clock $chain] } {
        fail "chain $chain: [$inst getName] is clocked by '$traced', not [dict get $expected_clock $chain]"
      }
    }
    puts "  chain $chain: [llength $entries] flops on [dict get $expected_clock $chain]"
  }

  # Check the core chains' balance
  set core_lengths [lrange $lengths 0 6]
  if { [llength $core_lengths] == 7 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1 } {
    fail "core chain lengths $core_lengths differ by more than one"
  }

  # Check the chain wiring against the report
  puts "checking chain wiring"
  set scan_en_source {port scan_en}
  dict for {chain entries} $chains {
    if { ![dict exists $expected_clock $chain] } {
      continue
    }
    set expected [list port "scan_in\[$chain\]"]
    foreach entry $entries {
      set inst [lindex $entry 1]
      if { [$inst findITerm SCD] eq "NULL" } {
        continue
      }
      set found [source_of [[$inst findITerm SCD] getNet]]
      if { [lindex $found 0] eq "pin" } {
        set found [list pin "[[[lindex $found 1] getInst] getName]/[[[lindex $found 1] getMTerm] getName]"]
      }
      if { $found ne $expected } {
        fail "chain $chain: scan input of [$inst getName] comes from '$found', not '$expected'"
      }
      if { [source_of [[$inst findITerm SCE] getNet]] ne $scan_en_source } {
        fail "chain $chain: scan enable of [$inst getName] is not scan_en"
      }
      set expected [list pin "[$inst getName]/Q"]
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set found none
    if { $out_port ne "NULL" } {
      set found [source_of [$out_port getNet]]
    }
    if { [lindex $found 0] ne "pin" } {
      fail "chain $chain: scan_out\[$chain\] is driven by '$found'"
      continue
    }
    set gate [[lindex $found 1] getInst]
    set inputs {}
    foreach iterm [$gate getITerms] {
      if { [$iterm isInputSignal] } {
        set input [source_of [$iterm getNet]]
        if { [lindex $input 0] eq "pin" } {
          set input [list pin "[[[lindex $input 1] getInst] getName]/[[[lindex $input 1] getMTerm] getName]"]
        }
        lappend inputs $input
      }
    }
    if { ![string match sg13g2_and2_* [[$gate getMaster] getName]] || [lsort $inputs] ne [lsort [list $expected $scan_en_source]] } {
      fail "chain $chain: scan_out\[$chain\] is not the last flop gated by scan_en (gate [$gate getName], inputs $inputs)"
    }
  }

  # Check that every scan flop is in a chain
  puts "checking chain membership"
  set missing {}
  set spare_flops {}
  foreach inst [$block getInsts] {
    if { [regexp {^sg13g2_df} [[$inst getMaster] getName]] } {
      fail "[$inst getName] is not a scan flop"
    }
    if { [$inst findITerm SCD] eq "NULL" } {
      continue
    }
    if { [string match spare_* [$inst getName]] } {
      lappend spare_flops $inst
      if { [dict exists $in_chain [$inst getName]] } {
        if { $in_use } {
          puts "  spare flop [$inst getName] has joined chain [dict get $in_chain [$inst getName]]"
        } else {
          fail "spare flop [$inst getName] is in chain [dict get $in_chain [$inst getName]]"
        }
      }
    } elseif { ![dict exists $in_chain [$inst getName]] } {
      lappend missing [$inst getName]
    }
  }
  if { [llength $missing] > 0 } {
    fail "[llength $missing] scan flops in no chain: [lrange $missing 0 4]"
  }

  # Check chain ends against synchronizer first stages
  puts "checking chain ends"
  set sync_patterns {{^(.*u_[^.]*sync[^.]*)\.} {^(u_core_reset|u_csr_reset)\.}}
  set groups [dict create]
  foreach inst [$block getInsts] {
    if { [$inst findITerm SCD] eq "NULL" } {
      continue
    }
    set grouped 0
    foreach pattern $sync_patterns {
      if { [regexp $pattern [$inst getName] -> prefix] } {
        dict lappend groups $prefix $inst
        set grouped 1
        break
      }
    }
    if { !$grouped && [string first .meta_q [$inst getName]] >= 0 } {
      fail "first stage [$inst getName] is outside a synchronizer instance"
    }
  }
  if { [dict size $groups] == 0 } {
    fail "no synchronizer found by name"
  }
  set ends {}
  dict for {chain entries} $chains {
    lappend ends [[lindex $entries end 1] getName]
  }
  set first_stages 0
  dict for {prefix members} $groups {
    foreach inst $members {
      set q_net [[$inst findITerm Q] getNet]
      foreach other $members {
        if { $other ne $inst && $q_net ne "NULL" && [[$other findITerm D] getNet] eq $q_net } {
          incr first_stages
          if { [lsearch -exact $ends [$inst getName]] >= 0 } {
            fail "a chain ends on [$inst getName], a first stage of $prefix"
          }
        }
      }
    }
  }
  puts "  [dict size $groups] synchronizers, $first_stages stages that feed another stage"

  # Collect the spare groups and the logic cells
  puts "checking spare cells"
  set logic {}
  set standard_area 0.0
  set spare_area 0.0
  set spare_groups [dict create]
  set round_cells {}
  set used_spares [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![string match CORE* [$master getType]] } {
      continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [lsearch -exact {SIGNAL CLOCK} [$mterm getSigType]] >= 0 } {
        set signal 1
      }
    }
    if { !$signal } {
      continue
    }
    set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    set standard_area [expr { $standard_area + $area }]
    set name [$inst getName]
    if { ![string match spare_* $name] } {
      lappend logic [list [center $inst] $name]
      continue
    }
    if { ![regexp {^spare_([^_]+)_([a-z0-9]+)_([0-9]+)$} $name -> group kind] } {
      fail "spare cell $name does not follow spare_GROUP_KIND_N"
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        fail "spare cell $name has its [[$iterm getMTerm] getName] pin on no net"
        break
      }
    }
    if { [string match tie* $kind] } {
      continue
    }
    set spare_area [expr { $spare_area + $area }]
    dict lappend spare_groups $group [list $kind $inst]
    if { [string match round* $group] } {
      lappend round_cells [list $kind $inst]
    }
    if { $kind ne "flop" && ![$inst isDoNotTouch] } {
      fail "spare gate $name is not dont_touch"
    }
    if { $kind eq "flop" && [$inst isDoNotTouch] } {
      fail "spare flop $name is dont_touch"
    }
    set tied {}
    set driven {}
    set input_nets {}
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK" } {
        continue
      }
      lappend input_nets [$iterm getNet]
      set found [source_of [$iterm getNet]]
      if { [lindex $found 0] eq "pin" && [string match sg13g2_tie* [[[[lindex $found 1] getInst] getMaster] getName]] } {
        lappend tied [[$iterm getMTerm] getName]
      } else {
        lappend driven [[$iterm getMTerm] getName]
      }
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        foreach load [[$iterm getNet] getITerms] {
          if { [$load isInputSignal] } {
            incr loads
          }
        }
      }
    }
    if { [llength $driven] == 0 && $loads == 0 } {
      continue
    }
    if { !$in_use } {
      if { [llength $driven] > 0 } {
        fail "spare input $name/[lindex $driven 0] is not tied"
      } elseif { $kind ne "flop" } {
        fail "spare gate $name drives $loads loads"
      }
      continue
    }

    # A spare gate whose inputs all sit on one net and whose output is open
    # adds gate area to that net against an antenna violation
    if { $kind ne "flop" && [llength $tied] == 0 && $loads == 0 && [llength [lsort -unique $input_nets]] == 1 } {
      dict incr used_spares "$kind as antenna load"
      continue
    }

    # A used spare gate takes no tie but its flop's reset, and drives a load
    if { [llength [lsearch -all -inline -not -exact $tied RESET_B]] > 0 || $loads == 0 } {
      fail "spare $name is partly used: tied [join $tied {, }], driven [join $driven {, }], $loads loads"
    }
    if { $kind eq "flop" && ![dict exists $in_chain $name] } {
      fail "spare flop $name is in use but in no chain"
    }
    dict incr used_spares $kind
  }
  if { $in_use } {
    puts "  spares in use: [join [lmap {kind count} $used_spares { format {%d %s} $count $kind }] {, }]"
  }

  # Check the area share
  set share [expr { $standard_area > 0 ? 100.0 * $spare_area / $standard_area : 0.0 }]
  puts [format "  spare gates and flops %.0f um2 of %.0f um2 standard-cell area, %.2f%%" $spare_area $standard_area $share]
  if { $share < 3.0 } {
    fail [format "spare area share %.2f%% is below 3%%" $share]
  }

  # Check the reach of complete groups
  set points {}
  dict for {group cells} $spare_groups {
    set kinds [lmap cell $cells { lindex $cell 0 }]
    if { [llength [lsearch -all -regexp $kinds {^(nand|nor|inv)}]] == 0 || [lsearch -exact $kinds xor2] < 0 || [llength [lsearch -all -regexp $kinds {^(a21oi|o21ai)}]] == 0 } {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
      lassign [center [lindex $cell 1]] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    lappend points [list [expr { $sum_x / [llength $cells] }] [expr { $sum_y / [llength $cells] }]]
  }
  puts "  [llength $points] complete spare groups"
  set bin 50.0
  set buckets [dict create]
  foreach point $points {
    dict lappend buckets [list [expr { int([lindex $point 0] / $bin) }] [expr { int([lindex $point 1] / $bin) }]] $point
  }
  set far 0
  set worst 0.0
  set worst_name ""
  foreach cell $logic {
    lassign $cell position name
    set column [expr { int([lindex $position 0] / $bin) }]
    set line [expr { int([lindex $position 1] / $bin) }]
    set nearest 1e9
    for { set i -1 } { $i <= 1 } { incr i } {
      for { set j -1 } { $j <= 1 } { incr j } {
        set key [list [expr { $column + $i }] [expr { $line + $j }]]
        if { [dict exists $buckets $key] } {
          foreach point [dict get $buckets $key] {
            set nearest [expr { min($nearest, [distance $position $point]) }]
          }
        }
      }
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_name $name
    }
    if { $nearest > 50.0 } {
      incr far
    }
  }
  puts [format "  %d logic cells, farthest %.1f um from a group (%s)" [llength $logic] [expr { min($worst, 999.0) }] $worst_name]
  if { $far > 0 } {
    fail "$far logic cells lie more than 50 um from a spare group"
  }

  # Check the rounding cluster
  set trunc_points {}
  foreach inst [$block getInsts] {
    if { [$inst findITerm SCD] eq "NULL" } {
      continue
    }
    set q_net [[$inst findITerm Q] getNet]
    if { [string first u_coef.trunc_value_q [$inst getName]] >= 0 || ($q_net ne "NULL" && [string first u_coef.trunc_value_q [$q_net getName]] >= 0) } {
      lappend trunc_points [center $inst]
    }
  }
  if { [llength $trunc_points] == 0 } {
    fail "no u_coef.trunc_value_q flop found"
  }
  set near_count [dict create xor2 0 and2 0]
  set cluster_worst 0.0
  foreach cell $round_cells {
    lassign $cell kind inst
    set nearest 1e9
    foreach point $trunc_points {
      set nearest [expr { min($nearest, [distance [center $inst] $point]) }]
    }
    set cluster_worst [expr { max($cluster_worst, min($nearest, 999.0)) }]
    if { $nearest <= 20.0 && [dict exists $near_count $kind] } {
      dict incr near_count $kind
    }
  }
  puts [format "  rounding cluster: %d xor2 and %d and2 within 20 um of %d truncation flops, farthest %.1f um" [dict get $near_count xor2] [dict get $near_count and2] [llength $trunc_points] $cluster_worst]
  if { [dict get $near_count xor2] < 12 || [dict get $near_count and2] < 11 } {
    fail "rounding cluster needs 12 xor2 and 11 and2 within 20 um of u_coef.trunc_value_q"
  }

  # The truncation register is one group: every flop within 30 um of their centroid
  set sum_x 0.0
  set sum_y 0.0
  foreach point $trunc_points {
    set sum_x [expr { $sum_x + [lindex $point 0] }]
    set sum_y [expr { $sum_y + [lindex $point 1] }]
  }
  set centroid [list [expr { $sum_x / [llength $trunc_points] }] [expr { $sum_y / [llength $trunc_points] }]]
  set trunc_spread 0.0
  foreach point $trunc_points {
    set trunc_spread [expr { max($trunc_spread, [distance $point $centroid]) }]
  }
  puts [format "  truncation register: %d flops, farthest %.1f um from their centroid" [llength $trunc_points] $trunc_spread]
  if { $trunc_spread > 30.0 } {
    fail [format "truncation flops spread %.1f um from their centroid, more than 30 um" $trunc_spread]
  }

  # Check the spare flops
  puts "  [llength $spare_flops] spare flops"
  foreach prefix {u_coef. u_csr_regs.} {
    set nearest 1e9
    foreach inst [$block getInsts] {
      if { [string first $prefix [$inst getName]] == 0 && [$inst findITerm SCD] ne "NULL" } {
        foreach spare $spare_flops {
          set nearest [expr { min($nearest, [distance [center $inst] [center $spare]]) }]
        }
      }
    }
    puts [format "  nearest spare flop to a %s flop: %.1f um" $prefix [expr { min($nearest, 999.0) }]]
    if { $nearest > 50.0 } {
      fail "no spare flop within 50 um of a $prefix flop"
    }
  }
  # The sticky status bit's flop: a spare within 50 um of the read data
  # register's bit 0, on a leaf of the core clock's tree
  set status_flop NULL
  foreach inst [$block getInsts] {
    if { [string match {u_csr_regs.core_rdata\[0\]*} [string map {\\ {}} [$inst getName]]] && [$inst findITerm SCD] ne "NULL" } {
      set status_flop $inst
    }
  }
  if { $status_flop eq "NULL" } {
    fail "no u_csr_regs.core_rdata\[0\] flop found"
  } else {
    set nearest 1e9
    set nearest_spare NULL
    foreach spare $spare_flops {
      if { [clock_of [$spare findITerm CLK]] ne "clk_core" } {
        continue
      }
      set distance [distance [center $status_flop] [center $spare]]
      if { $distance < $nearest } {
        set nearest $distance
        set nearest_spare $spare
      }
    }
    if { $nearest_spare eq "NULL" } {
      fail "no clk_core spare flop for the status bit"
    } else {
      set clock_net [[$nearest_spare findITerm CLK] getNet]
      set leaf_driver ""
      if { $clock_net ne "NULL" } {
        foreach iterm [$clock_net getITerms] {
          if { [$iterm isOutputSignal] } {
            set leaf_driver [[[$iterm getInst] getMaster] getName]
          }
        }
      }
      puts [format "  status bit: spare flop %s %.1f um from %s, clock driven by %s" [$nearest_spare getName] $nearest [$status_flop getName] [expr { $leaf_driver eq "" ? "a port" : $leaf_driver }]]
      if { $nearest > 50.0 } {
        fail [format "the nearest spare flop lies %.1f um from u_csr_regs.core_rdata\[0\], more than 50 um" $nearest]
      }
      if { $::scan_routed && ![regexp {^sg13g2_(buf|inv)_} $leaf_driver] } {
        fail "the status bit's spare flop is not on a leaf of the clock tree"
      }
    }
  }

  # Write data bit 0's flop: a spare within 50 um of u_csr_front.core_we, on a
  # leaf of the register clock's tree
  set we_flop NULL
  foreach inst [$block getInsts] {
    if { [regexp {^u_csr_front\.core_we(\$|$)} [$inst getName]] && [$inst findITerm SCD] ne "NULL" } {
      set we_flop $inst
    }
  }
  if { $we_flop eq "NULL" } {
    fail "no u_csr_front.core_we flop found"
  } else {
    set nearest 1e9
    set nearest_spare NULL
    foreach spare $spare_flops {
      if { [clock_of [$spare findITerm CLK]] ne "clk_csr" } {
        continue
      }
      set distance [distance [center $we_flop] [center $spare]]
      if { $distance < $nearest } {
        set nearest $distance
        set nearest_spare $spare
      }
    }
    if { $nearest_spare eq "NULL" } {
      fail "no spare flop on clk_csr for write data bit 0"
    } else {
      set clock_net [[$nearest_spare findITerm CLK] getNet]
      set leaf_driver ""
      foreach iterm [$clock_net getITerms] {
        if { [$iterm isOutputSignal] } {
          set leaf_driver [[[$iterm getInst] getMaster] getName]
        }
      }
      puts [format "  write data bit 0: spare flop %s %.1f um from %s, clock %s driven by %s" [$nearest_spare getName] $nearest [$we_flop getName] [$clock_net getName] [expr { $leaf_driver eq "" ? "a port" : $leaf_driver }]]
      if { $nearest > 50.0 } {
        fail [format "the nearest clk_csr spare flop lies %.1f um from u_csr_front.core_we, more than 50 um" $nearest]
      }
      if { $::scan_routed && ![regexp {^sg13g2_(buf|inv)_} $leaf_driver] } {
        fail "the write data spare flop is not on a leaf of the clock tree"
      }
    }
  }

  # An unused spare flop is on clk_core, or on clk_csr in the csr group
  foreach inst $spare_flops {
    if { [dict exists $in_chain [$inst getName]] } {
      continue
    }
    set expected [expr { [string match spare_csr_* [$inst getName]] ? "clk_csr" : "clk_core" }]
    if { [clock_of [$inst findITerm CLK]] ne $expected } {
      fail "spare flop [$inst getName] is clocked by '[clock_of [$inst findITerm CLK]]', not $expected"
    }
    set q_net [[$inst findITerm Q] getNet]
    if { $q_net ne "NULL" && [llength [$q_net getITerms]] > 1 } {
      fail "spare flop [$inst getName] drives a load"
    }
  }
}

if { [catch { run_check } message] } {
  fail "check stopped: $message"
}
if { $failures > 0 } {
  puts "scan and spare check: $failures failures"
  exit 1
}
puts "scan and spare check: passed"
exit 0
