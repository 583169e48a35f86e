set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set port_diodes {}

# Clock inputs are left out: their roots are buffered at the pin.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Abstracts carry no antenna values, so a net that crosses a level's edge can break the antenna
# rule in the merged GDS while check_antennas passes. The diode goes inside the level, where
# the parent's wire can't move it.
set core [[ord::get_db_block] getCoreArea]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
      || [$bterm getName] in $clock_ports} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $diode_width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $diode_height)}]
  set diode [odb::dbInst_create [ord::get_db_block] $diode_master port_antenna_[llength $port_diodes]]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED
  lappend port_diodes [list $diode $x $y]
}
global_connect
detailed_placement

# Fixed in place ahead of the tree and repair. Placed at global routing, the tile's diodes
# found the rows at its kernel pins full of hold buffers and landed 30 um away.
set farthest 0.0
foreach entry $port_diodes {
  lassign $entry diode x y
  lassign [$diode getLocation] placed_x placed_y
  set farthest [expr {max($farthest, (abs($placed_x - $x) + abs($placed_y - $y)) / $dbu)}]
  $diode setPlacementStatus FIRM
}
utl::info FLW 51 "[llength $port_diodes] antenna diodes at the input pins, at most [format %.1f $farthest] um from the pin"

