# Before the clock tree

# Lock the rounding cluster and the truncation register
# Detailed placement has legalized them where spares.tcl gathered them. The
# later legalizations (after the tree, after each repair) would otherwise move
# the cluster's cells away to make room for new buffers: in R52 they moved
# seven AND2s 20 to 38 um from every truncation flop, which lengthened the
# second stepping's increment wires until its antenna repair ran out of room.
set block [ord::get_db_block]
set cluster 0
set flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match spare_round* $name] } {
    $inst setPlacementStatus FIRM
    incr cluster
    continue
  }
  if { [$inst findITerm SCD] eq "NULL" } {
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  if { [string first u_coef.trunc_value_q $name] >= 0 || ($q_net ne "NULL" && [string first u_coef.trunc_value_q [$q_net getName]] >= 0) } {
    $inst setPlacementStatus FIRM
    incr flops
  }
}
if { $cluster == 0 || $flops == 0 } {
  utl::error FLW 961 "pre_cts: found $cluster rounding cluster cells and $flops truncation flops to lock"
}
utl::info FLW 962 "pre_cts: locked $cluster rounding cluster cells and $flops truncation flops in place"

# Give the compare-select loop's registers a sub-tree of their own
source [file join $::env(SALOUM_FLOW) loop_clock.tcl]
