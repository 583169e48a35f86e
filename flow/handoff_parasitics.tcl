set level $::env(HANDOFF_LEVEL)
set database $::env(HANDOFF_DB)
set stem [file rootname $database]
set corners {slow 1.12 typ 1.0 fast 0.88}

# The flow's own SPEF by corner is taken when it is complete and newer than the database.
set written 1
foreach {corner scale} $corners {
  set spef ${stem}_$corner.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
    set written 0
  }
}
if {$written} {
  foreach {corner scale} $corners {
    file copy -force ${stem}_$corner.spef $::env(HANDOFF_DIR)/spef/${level}_$corner.spef
  }
  puts "$level: SPEF by corner copied from ${stem}_{slow,typ,fast}.spef"
  exit
}

read_db $database
if {[[ord::get_db_block] getName] ne $level} {
  utl::error FLW 80 "$database holds [[ord::get_db_block] getName], not $level"
}

# PARASITICS BY CORNER
# Nominal extraction, then capacitance times 1.12 at slow and 0.88 at fast, as sign-off scales it.
# Each adjust_rc scales the extracted values, not the ones that the last call left.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach {corner scale} $corners {
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $::env(HANDOFF_DIR)/spef/${level}_$corner.spef
}
puts "$level: SPEF by corner extracted from $database"
