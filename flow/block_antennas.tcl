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

# PINS WHOSE DIODE THE TILE JOINS ABOVE A GATE
# The tile's own diode at such a pin (listed with the tile's views) protects nothing while the
# layer that joins the pin to a gate is etched, so the top's wire on that layer reaches the gate
# alone. The kit's deck with diodes credited only where joined found the top's wire to tile 3's
# seed_data[11] at a ratio of 211.8 against 200. Each listed pin gets a diode of its own just
# outside the tile, where the top's wire arrives. The clock pin is left out: its branch buffer
# stands 10 um from it, and the tree's wire is not to be loaded.
set before $count
foreach block $::env(BLOCKS) listing $::env(BLOCK_ANTENNA_PINS) {
  set pins {}
  set file [open $listing]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 2} {
      utl::error FLW 54 "$listing: line \"$line\" is not a pin and a layer"
    }
    lappend pins [lindex $line 0]
  }
  close $file
  foreach tile [[ord::get_db_block] getInsts] {
    if {[[$tile getMaster] getName] ne $block} {
      continue
    }
    set box [$tile getBBox]
    foreach pin $pins {
      set iterm [$tile findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 55 "$listing names $pin, which [$tile getName] does not have"
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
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
}
utl::info FLW 53 "[expr {$count - $before}] antenna diodes beside tile pins whose own diode is joined above a gate"
global_connect
detailed_placement
check_placement -verbose
