foreach name {ODB_FILE SPEF_STEM NETS_FILE LENGTH_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "rev1: $name is not set"
  }
}
read_db $::env(ODB_FILE)

# CUT RESISTANCE
# The platform's technology LEF gives the cut layers no resistance, so the
# kit's nominal LEF gives them for the extraction, as in the flow's ECO
# stage.
set type ""
set stream [open $::env(ECO_CUT_LEF)]
foreach line [split [read $stream] "\n"] {
  regexp {^LAYER (\S+)} $line -> layer
  regexp {^\s*TYPE (\S+)} $line -> type
  if {$type eq "CUT" && [regexp {^\s*RESISTANCE ([0-9.]+)} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    incr cuts
  }
}
close $stream
if {![info exists cuts]} {
  error "rev1: $::env(ECO_CUT_LEF) gives no cut resistance"
}

# EXTRACTION BY CORNER
dict for {corner rules} $::env(ECO_RC_RULES) {
  set spef $::env(SPEF_STEM)_$corner.spef
  file delete $spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  if {![file exists $spef]} {
    error "rev1: no parasitics were written for $corner"
  }
  puts "rev1: extracted $corner with [file tail $rules]"
}

# ROUTED LENGTHS OF THE CHANGED NETS
set block [ord::get_db_block]
set names [open $::env(NETS_FILE)]
set nets [split [string trim [read $names]] "\n"]
close $names
set stream [open $::env(LENGTH_FILE) w]
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "rev1: net $name has no routed wire"
  }
  set line [format "%-44s %8.1f um" $name [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]]
  puts $stream $line
  puts "rev1: $line"
}
close $stream
