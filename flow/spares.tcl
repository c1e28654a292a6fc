# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Collect the logic cells
# Cells without a signal pin (fill, decap) are not logic.
set logic_area 0.0
set logic_cells {}
set flop_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match CORE* [$master getType]] } {
    continue
  }
  if { [string match spare_* [$inst getName]] } {
    utl::error FLW 931 "spares: spare cells are already placed"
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
  set box [$inst getBBox]
  set logic_area [expr { $logic_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  lappend logic_cells [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  if { [$inst findITerm SCD] ne "NULL" } {
    dict incr flop_masters [$master getName]
  }
}

# Collect the free row segments
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
}
set row_height [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) }]
set obstacles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend obstacles [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  }
}
foreach blockage [$block getBlockages] {
  # A soft blockage keeps out only global placement, so groups may sit there
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  lappend obstacles [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}

# Count cells that global placement left off the rows at their nearest row
# Cells over a macro, its halo or the notch are moved by legalization to the
# nearest free row, often at the obstacle's edge, and must be in reach there.
proc spare_legal { segments x y } {
  set best ""
  set best_distance 1e12
  foreach segment $segments {
    lassign $segment x_low x_high row_y
    set snap_x [expr { min(max($x, $x_low), $x_high) }]
    set distance [expr { hypot($snap_x - $x, $row_y - $y) }]
    if { $distance < $best_distance } {
      set best [list $snap_x $row_y]
      set best_distance $distance
    }
  }
  return $best
}

set row_spans [dict create]
foreach segment $segments {
  lassign $segment x_low x_high row_y
  dict lappend row_spans [expr { int(round($row_y / $row_height)) }] [list $x_low $x_high]
}
set placed_cells {}
set off_rows 0
foreach cell $logic_cells {
  lassign $cell x y
  set line [expr { int(floor($y / $row_height)) }]
  set on_row 0
  if { [dict exists $row_spans $line] } {
    foreach span [dict get $row_spans $line] {
      if { $x >= [lindex $span 0] && $x <= [lindex $span 1] } {
        set on_row 1
        break
      }
    }
  }
  if { $on_row } {
    lappend placed_cells $cell
  } else {
    lappend placed_cells [spare_legal $segments $x $y]
    incr off_rows
  }
}
set logic_cells $placed_cells
utl::info FLW 939 "spares: $off_rows cells off the rows counted at their nearest row"

# Snap a point to the nearest free row position
# A group keeps 10 um from a macro, so that it also fits beside a pair's inner end.
proc spare_snap { segments obstacles x y } {
  set best ""
  set best_distance 1e12
  foreach segment $segments {
    lassign $segment x_low x_high row_y
    if { $x_high - $x_low < 20.0 } {
      continue
    }
    set snap_x [expr { min(max($x, $x_low + 9.0), $x_high - 9.0) }]
    set distance [expr { hypot($snap_x - $x, $row_y - $y) }]
    if { $distance >= $best_distance } {
      continue
    }
    set blocked 0
    foreach obstacle $obstacles {
      lassign $obstacle o_x_low o_y_low o_x_high o_y_high
      if { $snap_x > $o_x_low - 10.0 && $snap_x < $o_x_high + 10.0 && $row_y > $o_y_low - 10.0 && $row_y < $o_y_high + 10.0 } {
        set blocked 1
        break
      }
    }
    if { !$blocked } {
      set best [list $snap_x $row_y]
      set best_distance $distance
    }
  }
  return $best
}

# Lay groups on a square grid
# A pitch of 56 um puts every point within 40 um of a grid point, and leaves 10 um of
# the 50 um reach to legalization.
set pitch 56.0
set reach 40.0
set core [$block getCoreArea]
set core_x_low [expr { [$core xMin] / double($dbu) }]
set core_y_low [expr { [$core yMin] / double($dbu) }]
set core_x_high [expr { [$core xMax] / double($dbu) }]
set core_y_high [expr { [$core yMax] / double($dbu) }]
set groups {}
for { set y [expr { $core_y_low + $pitch / 2 }] } { $y < $core_y_high } { set y [expr { $y + $pitch }] } {
  for { set x [expr { $core_x_low + $pitch / 2 }] } { $x < $core_x_high } { set x [expr { $x + $pitch }] } {
    set point [spare_snap $segments $obstacles $x $y]
    if { $point ne "" && hypot([lindex $point 0] - $x, [lindex $point 1] - $y) < $pitch / 2 } {
      lappend groups $point
    }
  }
}
set grid_groups [llength $groups]

# Find the distance to the nearest group point
proc spare_nearest { buckets pitch x y } {
  set column [expr { int($x / $pitch) }]
  set line [expr { int($y / $pitch) }]
  set nearest 1e9
  for { set i -1 } { $i <= 1 } { incr i } {
    for { set j -1 } { $j <= 1 } { incr j } {
      set key [list [expr { $column + $i }] [expr { $line + $j }]]
      if { [dict exists $buckets $key] } {
        foreach point [dict get $buckets $key] {
          set nearest [expr { min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y)) }]
        }
      }
    }
  }
  return $nearest
}

# Add groups where logic is out of reach
set buckets [dict create]
foreach point $groups {
  dict lappend buckets [list [expr { int([lindex $point 0] / $pitch) }] [expr { int([lindex $point 1] / $pitch) }]] $point
}
foreach cell $logic_cells {
  lassign $cell x y
  if { [spare_nearest $buckets $pitch $x $y] <= $reach } {
    continue
  }
  set point [spare_snap $segments $obstacles $x $y]
  if { $point eq "" } {
    utl::error FLW 932 "spares: no free row near ($x, $y)"
  }
  lappend groups $point
  dict lappend buckets [list [expr { int([lindex $point 0] / $pitch) }] [expr { int([lindex $point 1] / $pitch) }]] $point
}
set farthest 0.0
set farthest_cell {}
foreach cell $logic_cells {
  set distance [spare_nearest $buckets $pitch {*}$cell]
  if { $distance > $farthest } {
    set farthest $distance
    set farthest_cell $cell
  }
}
if { $farthest > 50.0 } {
  utl::error FLW 938 "spares: the logic cell at ([join [lmap value $farthest_cell {format %.1f $value}] {, }]) lies [format %.1f $farthest] um from the nearest free group point"
}
utl::info FLW 933 "spares: $grid_groups grid groups, [expr { [llength $groups] - $grid_groups }] added for reach"

# Fill each group with its base cells
# The AOI and OAI kinds alternate between groups.
set cell_area [dict create]
foreach kind {nand2 nor2 inv xor2 a21oi o21ai and2} {
  set master [$db findMaster sg13g2_${kind}_1]
  dict set cell_area $kind [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
set contents {}
set spare_area 0.0
set index 0
foreach point $groups {
  set kinds [list nand2 nor2 inv xor2 [expr { $index % 2 ? "o21ai" : "a21oi" }]]
  lappend contents $kinds
  foreach kind $kinds {
    set spare_area [expr { $spare_area + [dict get $cell_area $kind] }]
  }
  incr index
}

# Put the rounding cluster beside the truncation register
# Synthesis may name the flops after the port that they drive, so their output nets are searched too.
set trunc_flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] eq "NULL" } {
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  if { [string first u_coef.trunc_value_q [$inst getName]] >= 0 || ($q_net ne "NULL" && [string first u_coef.trunc_value_q [$q_net getName]] >= 0) } {
    lappend trunc_flops $inst
  }
}
if { [llength $trunc_flops] == 0 } {
  utl::error FLW 934 "spares: no u_coef.trunc_value_q flop found"
}
set trunc_flops [lmap item [lsort -dictionary -index 0 [lmap inst $trunc_flops { list [$inst getName] $inst }]] { lindex $item 1 }]
set round_cells {}
for { set n 0 } { $n < 12 } { incr n } {
  lappend round_cells [list xor2 [lindex $trunc_flops [expr { $n % [llength $trunc_flops] }]]]
}
for { set n 0 } { $n < 11 } { incr n } {
  lappend round_cells [list and2 [lindex $trunc_flops [expr { $n % [llength $trunc_flops] }]]]
}
foreach item $round_cells {
  set spare_area [expr { $spare_area + [dict get $cell_area [lindex $item 0]] }]
}

# Give the groups nearest u_coef and u_csr_regs a spare flop
set flop_master_name [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict get $flop_masters]] 0]
set flop_master [$db findMaster $flop_master_name]
set flop_area [expr { [$flop_master getWidth] * [$flop_master getHeight] / double($dbu * $dbu) }]
set flop_groups {}
foreach prefix {u_coef. u_csr_regs.} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if { [string first $prefix [$inst getName]] == 0 && [$inst findITerm SCD] ne "NULL" } {
      set box [$inst getBBox]
      set sum_x [expr { $sum_x + [$box xMin] / double($dbu) }]
      set sum_y [expr { $sum_y + [$box yMin] / double($dbu) }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 935 "spares: no flop under $prefix"
  }

  # Take the module's flop nearest its centroid, since a spread module's centroid can lie in other logic
  # For u_csr_regs, take the read data register's bit 0, which the respin's
  # sticky status bit feeds.
  set anchor_pattern "${prefix}*"
  if { $prefix eq "u_csr_regs." } {
    set anchor_pattern {u_csr_regs.core_rdata\[0\]*}
  }
  set nearest 1e12
  foreach inst [$block getInsts] {
    if { [string match $anchor_pattern [string map {\\ {}} [$inst getName]]] && [$inst findITerm SCD] ne "NULL" } {
      set box [$inst getBBox]
      set distance [expr { hypot([$box xMin] / double($dbu) - $sum_x / $count, [$box yMin] / double($dbu) - $sum_y / $count) }]
      if { $distance < $nearest } {
        set nearest $distance
        set anchor_x [expr { [$box xMin] / double($dbu) }]
        set anchor_y [expr { [$box yMin] / double($dbu) }]
      }
    }
  }
  set ranked {}
  set index 0
  foreach point $groups {
    if { [lsearch -exact $flop_groups $index] < 0 } {
      lappend ranked [list $index [expr { hypot([lindex $point 0] - $anchor_x, [lindex $point 1] - $anchor_y) }]]
    }
    incr index
  }
  foreach item [lrange [lsort -real -index 1 $ranked] 0 1] {
    set group [lindex $item 0]
    lappend flop_groups $group
    lset contents $group [linsert [lindex $contents $group] 0 flop]
    set spare_area [expr { $spare_area + $flop_area }]
  }
}

# Top up to the area share
# Aim above 3% because the tree and timing repair still add up to a fifth to the cell area.
set target_share 0.038
set needed [expr { $target_share * $logic_area / (1.0 - $target_share) }]
set extra_kinds {nand2 nor2 inv a21oi o21ai}
set index 0
while { $spare_area < $needed } {
  set group [expr { $index % [llength $groups] }]
  set kind [lindex $extra_kinds [expr { ($index / [llength $groups]) % [llength $extra_kinds] }]]
  lset contents $group [concat [lindex $contents $group] $kind]
  set spare_area [expr { $spare_area + [dict get $cell_area $kind] }]
  incr index
}

# Create and tie one group's cells
# Each tie serves at most eight inputs, the library's fanout limit.
proc spare_build { block db name_prefix kinds flop_master x y row_height {line_limit 16.0} {clock clk_core} } {
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm $clock] getNet]
  set low_loads 8
  set high_loads 8
  set low_count 0
  set high_count 0
  set low_net ""
  set high_net ""
  set kind_count [dict create]
  set created {}
  foreach kind $kinds {
    if { $kind eq "flop" } {
      set master $flop_master
    } else {
      set master [$db findMaster sg13g2_${kind}_1]
    }
    set count [expr { [dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0 }]
    dict set kind_count $kind [expr { $count + 1 }]
    set inst [odb::dbInst_create $block $master "${name_prefix}_${kind}_$count"]
    lappend created $inst
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "CLK" } {
        $iterm connect $clock_net
        continue
      }
      if { $pin eq "RESET_B" } {
        if { $high_loads == 8 } {
          set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name_prefix}_tiehi_$high_count"]
          set high_net [odb::dbNet_create $block "${name_prefix}_high_$high_count"]
          [$tie findITerm L_HI] connect $high_net
          lappend created $tie
          incr high_count
          set high_loads 0
        }
        $iterm connect $high_net
        incr high_loads
        continue
      }
      if { $low_loads == 8 } {
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "${name_prefix}_tielo_$low_count"]
        set low_net [odb::dbNet_create $block "${name_prefix}_low_$low_count"]
        [$tie findITerm L_LO] connect $low_net
        lappend created $tie
        incr low_count
        set low_loads 0
      }
      $iterm connect $low_net
      incr low_loads
    }
  }

  # Place the cells in short rows centred on the group point
  set lines {{}}
  set line_width 0.0
  foreach inst $created {
    set width [expr { [[$inst getMaster] getWidth] / double($dbu) }]
    if { $line_width + $width > $line_limit && $line_width > 0.0 } {
      lappend lines {}
      set line_width 0.0
    }
    lset lines end [concat [lindex $lines end] $inst]
    set line_width [expr { $line_width + $width }]
  }
  set cursor_y [expr { $y - floor([llength $lines] / 2) * $row_height }]
  foreach line $lines {
    set line_width 0.0
    foreach inst $line {
      set line_width [expr { $line_width + [[$inst getMaster] getWidth] / double($dbu) }]
    }
    set cursor_x [expr { $x - $line_width / 2 }]
    foreach inst $line {
      $inst setLocation [expr { round($cursor_x * $dbu) }] [expr { round($cursor_y * $dbu) }]
      $inst setPlacementStatus PLACED
      # Connect the supplies before dont_touch, which global_connect skips
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if { $type eq "POWER" } {
          $iterm connect [$block findNet VDD]
        } elseif { $type eq "GROUND" } {
          $iterm connect [$block findNet VSS]
        }
      }
      if { [$inst findITerm CLK] eq "NULL" } {
        $inst setDoNotTouch 1
      }
      set cursor_x [expr { $cursor_x + [[$inst getMaster] getWidth] / double($dbu) }]
    }
    set cursor_y [expr { $cursor_y + $row_height }]
  }
  return $created
}

# Build the groups
set created 0
set index 0
foreach point $groups kinds $contents {
  lassign $point x y
  incr created [llength [spare_build $block $db spare_g$index $kinds $flop_master $x $y $row_height]]
  incr index
}

# Put a clk_csr spare flop beside the write enable register
# Write data bit 0 has no register in the base, and the second stepping needs
# one on clk_csr. A flop clocked here joins that clock's tree when it is built,
# so the respin connects it without moving a clock pin.
set we_flop NULL
foreach inst [$block getInsts] {
  if { [regexp {^u_csr_front\.core_we(\$|$)} [$inst getName]] && [$inst findITerm SCD] ne "NULL" } {
    set we_flop $inst
  }
}
if { $we_flop eq "NULL" } {
  utl::error FLW 941 "spares: no u_csr_front.core_we scan flop found"
}
set box [$we_flop getBBox]
set we_x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
set we_y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
set point [spare_snap $segments $obstacles $we_x $we_y]
if { $point eq "" } {
  utl::error FLW 942 "spares: no free row near u_csr_front.core_we"
}
lassign $point csr_x csr_y
set csr_cells [spare_build $block $db spare_csr flop $flop_master $csr_x $csr_y $row_height 16.0 clk_csr]
incr created [llength $csr_cells]
set spare_area [expr { $spare_area + $flop_area }]
utl::info FLW 943 "spares: clk_csr spare flop at ([format %.1f $csr_x], [format %.1f $csr_y]) um, [format %.1f [expr { hypot($csr_x - $we_x, $csr_y - $we_y) }]] um from [$we_flop getName]"

# Gather the truncation register into one block at its centroid, two flops
# to a row, and lay the rounding cluster in rows as wide as the block, half
# above and half below it, so that the respin's increment is short and every
# cluster cell lies within 20 um of a truncation flop.
set sum_x 0.0
set sum_y 0.0
set flop_width 0.0
foreach flop $trunc_flops {
  set box [$flop getBBox]
  set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set flop_width [expr { max($flop_width, [[$flop getMaster] getWidth] / double($dbu)) }]
}
set per_row 2
set trunc_rows [expr { ([llength $trunc_flops] + $per_row - 1) / $per_row }]
set block_width [expr { $per_row * $flop_width }]
lassign [spare_snap $segments $obstacles [expr { $sum_x / [llength $trunc_flops] }] [expr { $sum_y / [llength $trunc_flops] }]] block_x block_y
set block_x0 [expr { $block_x - $block_width / 2.0 }]
set block_y0 [expr { $block_y - floor($trunc_rows / 2) * $row_height }]
set index 0
foreach flop $trunc_flops {
  set column [expr { $index % $per_row }]
  set line [expr { $index / $per_row }]
  $flop setLocation [expr { round(($block_x0 + $column * $flop_width) * $dbu) }] [expr { round(($block_y0 + $line * $row_height) * $dbu) }]
  $flop setPlacementStatus PLACED
  incr index
}
set round_kinds [lmap item $round_cells { lindex $item 0 }]
set half [expr { [llength $round_kinds] / 2 }]
set above [lrange $round_kinds 0 [expr { $half - 1 }]]
set below [lrange $round_kinds $half end]
# Two rows of cells above the block and two below it, each half centred on it
set round_y [expr { $block_y0 + $trunc_rows * $row_height + $row_height }]
incr created [llength [spare_build $block $db spare_round0 $above $flop_master $block_x $round_y $row_height $block_width]]
set round_y [expr { $block_y0 - $row_height }]
incr created [llength [spare_build $block $db spare_round1 $below $flop_master $block_x $round_y $row_height $block_width]]
utl::info FLW 940 "spares: [llength $trunc_flops] truncation flops gathered at ([format %.1f $block_x], [format %.1f $block_y]) um, rounding cluster of [llength $round_kinds] cells above and below them"

# Report the share and the reach
set share [expr { 100.0 * $spare_area / ($logic_area + $spare_area) }]
utl::info FLW 936 "spares: [llength $groups] groups, [expr { [llength $flop_groups] + 1 }] spare flops ($flop_master_name), [llength $round_cells] rounding cells by [llength $trunc_flops] truncation flops"
utl::info FLW 937 "spares: $created cells, [format %.0f $spare_area] um2 of spare gates and flops, [format %.2f $share]% of [format %.0f [expr { $logic_area + $spare_area }]] um2 standard-cell area, every logic cell within [format %.1f $farthest] um of a group point"

# Connect the spare cells to the supplies
global_connect
