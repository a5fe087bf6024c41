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

# SCAN CHAINS
# Each chain is traced back from its scan_out port, through buffers and the
# scan data input of every flop, to the scan_in port of the same index.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_scan_flop {inst} {
  regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]
}

# A metal change names the spare cells it uses, whose flops may be chained.
set used_spares {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set stream [open $::env(USED_SPARES)]
  set used_spares [split [string trim [read $stream]]]
  close $stream
}

set chain 0
set traced 0
set chained [dict create]
while {[set out_port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
  set in_port "scan_in\[$chain\]"
  set net [$out_port getNet]
  set flops 0
  while {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $in_port] < 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "netlist: chain $chain stops at net [$net getName], which no cell drives"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
      if {[dict exists $chained [$inst getName]]} {
        error "netlist: chain $chain passes [$inst getName] a second time"
      }
      if {[string match spare_* [$inst getName]] && [$inst getName] ni $used_spares} {
        error "netlist: chain $chain passes the spare flop [$inst getName]"
      }
      dict set chained [$inst getName] $chain
      incr flops
      set net [[$inst findITerm SCD] getNet]
    } elseif {[llength [set inputs [signal_inputs $inst]]] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      error "netlist: chain $chain passes [$inst getName] ($master), which is neither a scan flop nor a buffer"
    }
    if {$flops > 100000} {
      error "netlist: chain $chain does not end"
    }
  }
  puts "netlist: chain $chain: $flops scan flops from $in_port to scan_out\[$chain\]"
  incr traced $flops
  incr chain
}
if {$chain == 0} {
  error "netlist: the block has no scan_out port"
}
puts "netlist: $chain chains, $traced scan flops"

# UNCHAINED FLOPS
# The spare modules' flops are in no chain. SCE and SCD of each must be on a
# low net of its own module, driven by that module's tie cell, so that it
# never shifts. Any other scan flop outside a chain fails.
set spares 0
set strays {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [dict exists $chained [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set tied [regexp {^(spare_\d+)_} $name -> module]
  foreach pin {SCE SCD} {
    set net [[$inst findITerm $pin] getNet]
    if {!$tied || $net eq "NULL" || ![regexp "^${module}_low_\\d+\$" [$net getName]]} {
      set tied 0
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || [$driver getMTerm] eq "NULL" || [[$driver getMTerm] getName] ne "LO"
        || ![string match ${module}_tie_* [[$driver getInst] getName]]} {
      set tied 0
    }
  }
  if {$tied} {
    incr spares
  } else {
    lappend strays $name
  }
}
if {[llength $strays]} {
  error "netlist: [llength $strays] scan flops in no chain and not tied as spares: [lrange [lsort $strays] 0 9]"
}
puts "netlist: $spares spare flops in no chain, each with SCE and SCD tied low in its own module"
