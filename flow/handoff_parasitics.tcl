set level $::env(HANDOFF_LEVEL)
set database $::env(HANDOFF_DB)
set stem [file rootname $database]

# PARASITICS BY CORNER
# Each corner takes the end of the fill bracket that is pessimistic for it: slow and typical the
# fill tied to VSS, fast the routed wires alone. The flow wrote both, scaled as sign-off scales
# its corners.
set sources [dict create \
  slow [file dirname $stem]/10_fill_slow.spef \
  typ [file dirname $stem]/10_fill_typ.spef \
  fast ${stem}_fast.spef]
dict for {corner spef} $sources {
  if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
    puts stderr "$level: $spef is missing or older than $database"
    exit 1
  }
}
dict for {corner spef} $sources {
  file copy -force $spef $::env(HANDOFF_DIR)/spef/${level}_$corner.spef
  puts "$level: $corner SPEF from $spef"
}
