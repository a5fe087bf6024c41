foreach name {ODB_FILE SPEF_STEM} {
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
