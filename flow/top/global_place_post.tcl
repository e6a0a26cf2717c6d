source [file join [file dirname [info script]] output_stage.tcl]
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# scan port buffers
# The top's own chains are stitched after the flow's port buffering, so the
# ports that a chain end now drives or reads straight get a buffer beside
# the pin, as every other port has.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match scan_in* $name] && ![string match scan_out* $name] } continue
  set net [$bterm getNet]
  if { $net eq "NULL" } continue
  set buffered 0
  foreach iterm [$net getITerms] {
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set buffered 1
    }
  }
  if { $buffered } continue
  set safe [string map {[ _ ] _} $name]
  set inst [odb::dbInst_create $block $port_buffer port_buffer_$safe]
  set inner [odb::dbNet_create $block port_buffer_net_$safe]
  if { [$bterm getIoType] eq "INPUT" } {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  }
  lassign [$bterm getFirstPinLocation] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr added
}
utl::info FLW 944 "$added scan ports buffered after stitching"
