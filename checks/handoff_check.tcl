# SESSION
set role $env(HANDOFF_ROLE)
set views $env(HANDOFF_VIEWS)
set corner $env(HANDOFF_CORNER)
set kit_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2

proc need {path} {
  if {![file readable $path]} {
    error "missing $path"
  }
  return $path
}

proc srams_of {netlist} {
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  return [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} $text]]
}

# PHYSICAL NETLISTS
# The netlists for LVS keep fill, diodes and supplies, so they are linked against the LEF views,
# which hold every cell and its supply pins.
if {$role eq "physical"} {
  read_lef [need $platform/lef/sg13g2_tech.lef]
  read_lef [need $platform/lef/sg13g2_stdcell.lef]
  foreach name [srams_of $views/verilog/alcor_suf.pg.v] {
    read_lef [need $sram_dir/lef/$name.lef]
  }
  foreach name [srams_of $views/verilog/alcor_tile.pg.v] {
    read_lef [need $sram_dir/lef/$name.lef]
  }
  read_verilog [need $views/verilog/alcor_tile.pg.v]
  read_verilog [need $views/verilog/alcor_suf.pg.v]
  link_design alcor_suf
  set block [ord::get_db_block]
  set unconnected 0
  set counts {}
  foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
      error "the physical netlist has no net $net"
    }
  }
  puts "HANDOFF physical [llength [$block getInsts]] $unconnected"
  dict for {master count} $counts {
    puts "HANDOFF master $master $count"
  }
  puts "HANDOFF done"
  exit
}

# ABSTRACT
# Read as a chip reads it, after the technology LEF.
if {$role eq "abstract"} {
  read_lef [need $platform/lef/sg13g2_tech.lef]
  read_lef [need $views/lef/alcor_suf.lef]
  set master [[ord::get_db] findMaster alcor_suf]
  if {$master eq "NULL"} {
    error "the abstract defines no macro alcor_suf"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts "HANDOFF abstract [expr {[$master getWidth] / double($dbu)}] [llength [$master getMTerms]]"
  puts "HANDOFF done"
  exit
}

# LIBRARIES
set sta_continue_on_error 0
read_liberty [need $platform/lib/sg13g2_stdcell_$kit_corner.lib]
set srams [lsort -unique [concat [srams_of $views/verilog/alcor_suf.v] [srams_of $views/verilog/alcor_tile.v]]]

# NETLISTS
# Flat: both logical netlists, every instance linked to a kit cell or an SRAM view. Model: the
# top's timing view alone, inside a wrapper with the same ports.
if {$role eq "flat"} {
  foreach name $srams {
    read_liberty [need $sram_dir/lib/${name}_$sram_corner.lib]
  }
  read_verilog [need $views/verilog/alcor_tile.v]
  read_verilog [need $views/verilog/alcor_suf.v]
  link_design -no_black_boxes alcor_suf
  puts "HANDOFF instances [llength [get_cells -hierarchical *]] [llength [get_cells -filter "ref_name == alcor_tile" *]]"
  read_spef [need $env(HANDOFF_SPEF)]
} else {
  read_liberty [need $views/lib/alcor_suf_$corner.lib]
  read_verilog [need $env(HANDOFF_WRAPPER)]
  link_design -no_black_boxes alcor_suf_wrapper
}
if {![sta::network_is_linked]} {
  error "the design did not link"
}

# CONSTRAINTS
# The shift constraints are read on the view too, and only need to hold.
set mode [expr {[info exists env(HANDOFF_MODE)] ? $env(HANDOFF_MODE) : "func"}]
read_sdc [need $views/sdc/alcor_suf.$mode.sdc]
set_propagated_clock [all_clocks]

# The views hold plain recovery arcs for the resets against their own clock, without the bounds
# that ignore clock latency.
unset_path_exceptions -setup -from [get_ports {rst_n axil_rst_n}]
set_false_path -from [get_ports rst_n] -to [get_clocks axil_clk]
set_false_path -from [get_ports axil_rst_n] -to [get_clocks clk]

# The views are written without on-chip variation, so both sides are compared without it.
foreach kind {-cell_delay -cell_check -net_delay} {
  set_timing_derate $kind -early 1.0
  set_timing_derate $kind -late 1.0
}

# PARASITIC ANNOTATION
# A set_load after the SPEF is timed wrongly, so the SPEF is read again after the constraints.
if {$role eq "flat"} {
  read_spef $env(HANDOFF_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation gave no counts:\n$annotation"
  }

  # A driver that loads nothing has no wire to extract. Every other driver must be annotated.
  set loaded 0
  set unloaded 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : {}}]
    # A spare cell's open output has no net at all, which the timer names NULL.
    if {$net eq "NULL"} {
      set net {}
    }
    set loads [expr {[llength $pin] ? 0 : 1}]
    if {[llength $net]} {
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] ne "output"} {
          incr loads
        }
      }
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction != input"]]
    }
    if {$loads} {
      incr loaded
    } else {
      incr unloaded
    }
  }
  if {$loaded + $unloaded != $unannotated + $partial} {
    error "report_parasitic_annotation listed [expr {$loaded + $unloaded}] drivers for a count of [expr {$unannotated + $partial}]"
  }
  puts "HANDOFF annotation $loaded $unloaded"
}

if {$mode ne "func"} {
  puts "HANDOFF done"
  exit
}

# PORTS
# The worst setup and hold slack from each input and to each output, as timed here.
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return none
  }
  return [format %.4f [get_property [lindex $paths 0] slack]]
}

set clock_ports [get_ports {clk axil_clk}]
foreach port [all_inputs] {
  if {$port in $clock_ports} {
    continue
  }
  set name [get_full_name $port]
  puts "HANDOFF port $name setup [worst max -from $port] hold [worst min -from $port]"
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  puts "HANDOFF port $name setup [worst max -to $port] hold [worst min -to $port]"
}

# CLOCK INSERTION
# Flat, the latest and earliest arrival at any register, SRAM or tile register; the view gives
# its clock-tree paths, which report_clock_latency adds as internal latency.
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 4
set latency [sta::redirect_string_end]
set clock ""
set edge ""
foreach line [split $latency \n] {
  if {[regexp {^Clock (\S+)$} $line -> clock]} {
    continue
  } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge to]} {
    continue
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
    puts "HANDOFF insertion $clock $edge $early $late"
  }
}
puts "HANDOFF done"
