foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS DEF_FILE VERILOG_FILE} {
  if {![info exists ::env($name)]} {
    error "netlist: $name is not set"
  }
}

# LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# PHYSICAL CELLS
# Taps, fill and decap have supply pins only and no function, so they stay
# out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "netlist: [llength $physical] cells without signal pins are left out"

# NETLIST
write_verilog -remove_cells $physical $::env(VERILOG_FILE)
