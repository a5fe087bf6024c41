# LAYOUT LEGALITY
# Fails on a macro that is off the manufacturing grid, outside the core or
# over another macro, and on any supply pin that no supply net reaches.
read_db $::env(ODB_FILE)

set block [ord::get_db_block]
set grid [[ord::get_db] getTech]
set grid [$grid getManufacturingGrid]
set core [$block getCoreArea]
set failures {}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLIES
set open 0
set example ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open
      if {$example eq ""} {
        set example "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open > 0} {
  lappend failures "$open supply pins reach no supply net, such as $example"
}

puts "layout: [llength $macros] macros, supply pins checked on [llength [$block getInsts]] instances"
foreach failure $failures {
  puts "layout: FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "layout check FAILED"
  exit 1
}
puts "layout check passed"
