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

# GATES DRIVEN BY TILES
# The tile's abstract carries no antenna values, so each gate that a tile output drives gets a
# diode beside its input. The tile's inputs carry their own diodes.
foreach tile [[ord::get_db_block] getInsts] {
  if {[[$tile getMaster] getName] ni $::env(BLOCKS)} {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "INPUT" && ![[[$load getInst] getMaster] isBlock]} {
        lassign [$load getAvgXY] found x y
        place_diode $net $x $y
      }
    }
  }
}
utl::info FLW 50 "$count antenna diodes at gates driven by tiles"
global_connect
detailed_placement
check_placement -verbose
