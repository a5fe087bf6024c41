foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS DEF_FILE CELL_LIB MACRO_LIBS SPEF_FILE SDC_FILE LIBRARY_NAME LIB_FILE} {
  if {![info exists ::env($name)]} {
    error "timing model: $name is not set"
  }
}

# LIBRARIES AND LAYOUT
# One corner is loaded in this session. With several, every model would get
# the slow corner's clock-to-output delays.
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
# The SDC copy has no set_driving_cell, which would add the driver's delay to
# every arc from an input. It propagates the clocks itself.
read_sdc $::env(SDC_FILE)

# MODEL
# Nothing is timed before the model is written. The writer sets the output
# loads aside, but a timer that has already reduced a net's parasitics keeps
# them, and the clock-to-output arcs then came out up to 0.2 ns high.
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name c2d $::env(LIB_FILE)
