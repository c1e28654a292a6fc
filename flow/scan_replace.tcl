# Scan flip-flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL" } {
  utl::error FLW 901 "scan_replace: no scan_en port or net"
}
set scan_en_net [$scan_en_port getNet]

# Trace a net back through buffers to its source net
proc scan_source_net { net } {
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return $net
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if { ![regexp {^sg13g2_(buf|dlygate)} $master_name] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Check the clock gates' test enables
# A gate without a test enable on scan_en would stop the shift clock.
set gates 0
set macros 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] } {
    incr macros
  }
  if { ![string match sg13g2_*lgcp_* $master_name] } {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SCE]
  if { $test_enable eq "NULL" || [scan_source_net [$test_enable getNet]] ne $scan_en_net } {
    utl::error FLW 902 "scan_replace: clock gate [$inst getName] ($master_name) has no test enable on scan_en"
  }
}

# Tie scan data low until the chains are stitched
set tie_inst [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_tie_lo]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie_inst findITerm L_LO] connect $tie_net

# Swap every flip-flop for its scan twin
# dbInst swapMaster needs equal pin lists, so each flop is rebuilt under its own name.
set replaced [dict create]
set latches {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^sg13g2_dl[hl]} $master_name] } {
    lappend latches [$inst getName]
    continue
  }
  if { ![regexp {^sg13g2_dfrbpq?_[0-9]+$} $master_name] } {
    continue
  }
  set scan_name [string map {sg13g2_df sg13g2_sdf} $master_name]
  set scan_master [$db findMaster $scan_name]
  if { $scan_master eq "NULL" } {
    utl::error FLW 903 "scan_replace: no scan master $scan_name"
  }

  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  # Release a register kept through dead-logic removal
  # Only the floorplan step removes dead logic, so the scan twin needs no
  # dont_touch, and one would stop the chains from being stitched to it.
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  [$scan_inst findITerm SCD] connect $tie_net
  dict incr replaced "$master_name -> $scan_name"
}

# Report the swap
dict for {pair count} $replaced {
  utl::info FLW 904 "scan_replace: $count x $pair"
}
utl::info FLW 907 "scan_replace: $gates clock gates on scan_en and $macros macros left as they are"
if { [llength $latches] > 0 } {
  utl::warn FLW 905 "scan_replace: [llength $latches] latches left unscanned: [lrange $latches 0 9]"
}
if { [dict size $replaced] == 0 } {
  utl::error FLW 906 "scan_replace: no flip-flop found"
}

# Bind the reset exceptions to the scan flip-flops
# Rebuilding a synchronizer's flip-flop drops the -to pin of the exceptions on
# the reset ports, which leaves a bound on every path from those ports. Clear
# them and read the constraints again.
unset_path_exceptions -from [get_ports {rst_core_n rst_csr_n}]
read_sdc $::env(SALOUM_SDC)
