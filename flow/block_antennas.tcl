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

# LONG WIRES INTO TILES
# A tile's own diode at an input pin can be joined on a higher metal than the gate behind the
# pin, and the kit's deck with diodes credited only where joined found the top's wire to a seed
# data pin of tile 3 at a ratio of 212 against 200. A tile input whose driver stands farther
# than 100 um away gets a diode of its own beside the pin, outside the tile, where the top's
# wire arrives on Metal2.
set reach [expr {100.0 * $dbu}]
set before $count
foreach tile [[ord::get_db_block] getInsts] {
  if {[[$tile getMaster] getName] ni $::env(BLOCKS)} {
    continue
  }
  set box [$tile getBBox]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
      continue
    }
    # Just outside the edge that holds the pin.
    set outside [expr {2.0 * $dbu}]
    if {$y <= [$box yMin] + $outside} {
      set y [expr {[$box yMin] - $outside}]
    } elseif {$y >= [$box yMax] - $outside} {
      set y [expr {[$box yMax] + $outside}]
    } elseif {$x <= [$box xMin] + $outside} {
      set x [expr {[$box xMin] - $outside}]
    } else {
      set x [expr {[$box xMax] + $outside}]
    }
    place_diode $net $x $y
  }
}
utl::info FLW 53 "[expr {$count - $before}] antenna diodes beside tile inputs with a driver more than 100 um away"
global_connect
detailed_placement
check_placement -verbose
