# The tile's abstract carries no antenna values, so a net that crosses its edge can break the
# antenna rule in the GDS while check_antennas passes. Each tile input gets a diode beside its
# pin, and each gate that a tile output drives gets one beside its input.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
proc place_diode {net x y} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master block_antenna_$::count]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED
  incr ::count
}

foreach tile [[ord::get_db_block] getInsts] {
  if {[[$tile getMaster] getName] ni $::env(BLOCKS)} {
    continue
  }
  set box [$tile getBBox]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      # Beside the pin, just outside the tile's edge.
      lassign [$iterm getAvgXY] found x y
      set x [expr {min(max($x, [$box xMin] - 5 * $dbu), [$box xMax] + 3 * $dbu)}]
      set y [expr {$y <= [$box yMin] + $dbu ? [$box yMin] - 6 * $dbu : $y}]
      place_diode $net $x $y
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT" && ![[[$load getInst] getMaster] isBlock]} {
          lassign [$load getAvgXY] found x y
          place_diode $net $x $y
        }
      }
    }
  }
}
utl::info FLW 50 "$count antenna diodes at the tiles' pins"
global_connect
detailed_placement
check_placement -verbose
