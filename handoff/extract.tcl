foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS DEF_FILE CUT_LEF RC_RULES SPEF_FILE} {
  if {![info exists ::env($name)]} {
    error "extract: $name is not set"
  }
}

# LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# CUT RESISTANCE
# The platform's technology LEF gives no resistance for the cut layers, so
# the extractor would leave out every via. The kit's nominal LEF gives them.
set cuts 0
set type ""
set stream [open $::env(CUT_LEF)]
foreach line [split [read $stream] "\n"] {
  regexp {^LAYER (\S+)} $line -> layer
  regexp {^\s*TYPE (\S+)} $line -> type
  if {$type eq "CUT" && [regexp {^\s*RESISTANCE ([0-9.]+)} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    incr cuts
  }
}
close $stream
if {$cuts == 0} {
  error "extract: $::env(CUT_LEF) gives no cut resistance"
}
puts "extract: resistance of $cuts cut layers from $::env(CUT_LEF)"

# PARASITICS
# The extractor writes no file, and no error, when no net has wires.
file delete $::env(SPEF_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_FILE)
if {![file exists $::env(SPEF_FILE)]} {
  error "extract: no parasitics were written"
}
