foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS DEF_FILE CORNERS MACRO_LIBS MODE_SDC SDC_FILE} {
  if {![info exists ::env($name)]} {
    error "constraints: $name is not set"
  }
}

# LIBRARIES AND LAYOUT
# Every corner is loaded, so the register that the port delays count from is
# the one nearest the mean clock arrival at ss, tt and ff together.
set corners {}
foreach {corner cell_lib spef} $::env(CORNERS) {
  lappend corners $corner
}
define_corners {*}$corners
foreach {corner cell_lib spef} $::env(CORNERS) {
  read_liberty -corner $corner $cell_lib
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
foreach {corner cell_lib spef} $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1

# FLATTENING
# The mode file is run command by command in this session, so that the mean
# clock arrival is taken on the final layout. Each constraint is written out
# with its objects named and its variables resolved. Control structures,
# variables and the sign-off procedures that the constraints source stay
# behind, and their comments go with the first command written after them.
namespace eval flatten {
  variable lines {}
  variable pending {}
  variable last_command ""
  variable referenced {}
  variable design_word ::flatten::current_design
}

proc flatten::units {text} {
  set units {}
  set comment {}
  set command ""
  foreach line [split $text "\n"] {
    if {$command eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq ""} {
        lappend units [list $comment ""]
        set comment {}
        continue
      }
      if {[string index $trimmed 0] eq "#"} {
        lappend comment $trimmed
        continue
      }
      set command $trimmed
    } else {
      append command "\n" $line
    }
    if {[info complete $command]} {
      lappend units [list $comment $command]
      set comment {}
      set command ""
    }
  }
  if {$command ne ""} {
    error "constraints: unfinished command: $command"
  }
  if {[llength $comment]} {
    lappend units [list $comment ""]
  }
  return $units
}

proc flatten::word {value} {
  variable design_word
  if {$value eq $design_word} {
    return {[current_design]}
  }
  if {[llength $value] > 0 && [sta::is_object [lindex $value 0]]} {
    set groups {}
    foreach object $value {
      if {![sta::is_object $object]} {
        error "constraints: a list mixes objects with $object"
      }
      set type [sta::object_type $object]
      switch $type {
        Port { dict lappend groups get_ports [get_full_name $object] }
        Pin { dict lappend groups get_pins [get_full_name $object] }
        Clock { dict lappend groups get_clocks [get_name $object] }
        Instance { dict lappend groups get_cells [get_full_name $object] }
        Net { dict lappend groups get_nets [get_full_name $object] }
        LibertyCell { dict lappend groups get_lib_cells "*/[get_name $object]" }
        default { error "constraints: no SDC query for a $type" }
      }
    }
    set words {}
    dict for {query names} $groups {
      set names [lsort -dictionary -unique $names]
      if {[llength $names] == 1} {
        lappend words "\[$query [list [lindex $names 0]]\]"
        continue
      }
      set rows {}
      for {set index 0} {$index < [llength $names]} {incr index 6} {
        lappend rows [lrange $names $index [expr {$index + 5}]]
      }
      lappend words "\[$query {[join $rows " \\\n    "]}\]"
    }
    if {[llength $words] > 1} {
      error "constraints: one argument holds objects of several kinds"
    }
    return [lindex $words 0]
  }
  if {[string is double -strict $value] || [regexp {^-?[A-Za-z_][A-Za-z0-9_]*$} $value]} {
    return $value
  }
  return [list $value]
}

proc flatten::emit {comment text} {
  variable lines
  variable pending
  foreach line [concat $pending $comment] {
    lappend lines $line
  }
  set pending {}
  lappend lines $text
}

proc flatten::blank {} {
  variable lines
  variable pending
  if {[llength $pending] == 0 && [llength $lines] && [lindex $lines end] ne ""} {
    lappend lines ""
  }
}

proc flatten::run {text} {
  variable pending
  foreach unit [units $text] {
    lassign $unit comment command
    if {$command eq ""} {
      if {[llength $comment]} {
        lappend ::flatten::lines {*}$pending {*}$comment
        set pending {}
      }
      blank
      continue
    }
    regexp {^(\S+)(.*)$} $command -> name rest
    switch -- $name {
      set {
        lappend pending {*}$comment
        uplevel #0 $command
      }
      source {
        set path [uplevel #0 [list subst [string trim $rest]]]
        if {[string match /opt/* $path]} {
          lappend pending {*}$comment
          uplevel #0 [list source $path]
        } else {
          lappend pending {*}$comment
          set previous [info script]
          info script $path
          run [read_file $path]
          info script $previous
        }
      }
      if {
        lappend pending {*}$comment
        set words [lrange $command 1 end]
        set body ""
        while {[llength $words]} {
          set words [lassign $words condition]
          if {$condition eq "else"} {
            set body [lindex $words 0]
            break
          }
          if {$condition eq "elseif"} {
            set words [lassign $words condition]
          }
          set words [lassign $words then]
          if {$then eq "then"} {
            set words [lassign $words then]
          }
          if {[uplevel #0 [list expr $condition]]} {
            set body $then
            break
          }
        }
        set before [llength $::flatten::lines]
        run $body
        if {[llength $::flatten::lines] == $before} {
          set pending {}
        }
      }
      switch {
        lappend pending {*}$comment
        lassign [lrange $command 1 end] subject cases
        set subject [uplevel #0 [list subst $subject]]
        set body ""
        foreach {pattern branch} $cases {
          if {$pattern eq $subject || $pattern eq "default"} {
            set body $branch
            break
          }
        }
        set before [llength $::flatten::lines]
        run $body
        if {[llength $::flatten::lines] == $before} {
          set pending {}
        }
      }
      default {
        constraint $comment $name $rest
      }
    }
  }
}

proc flatten::constraint {comment name rest} {
  variable last_command
  variable referenced
  variable design_word

  # The words are resolved before the command runs, as the timer would
  # resolve them.
  set rest [string map [list {[current_design]} $design_word] $rest]
  set values [uplevel #0 "list $rest"]
  set text $name
  foreach value $values {
    append text " " [word $value]
  }

  if {$last_command eq "create_clock" && $name ne "create_clock"} {
    # Added to the flat file: the clock tree is built, so the clocks are
    # propagated, as in every timing session of the final layout.
    emit {"# The clock tree is built, so the clocks are propagated."} {set_propagated_clock [all_clocks]}
    blank
  }
  set last_command $name

  set index [lsearch -exact $values -reference_pin]
  if {$index >= 0} {
    set clock [lindex $values [expr {[lsearch -exact $values -clock] + 1}]]
    if {![dict exists $referenced $clock]} {
      set pin [get_full_name [lindex $values $index+1]]
      dict set referenced $clock $pin
      lappend comment "# Port delays on $clock count from its arrival at" "# $pin," \
        "# the register nearest the mean arrival of $clock at every corner of the" "# final layout."
    }
  }

  # The timer looks through the calling frames for the SDC line, so the
  # command is built in a variable first.
  set command [string map [list $design_word "\[current_design\]"] "$name $rest"]
  uplevel #0 $command
  emit $comment $text
}

proc read_file {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# CONSTRAINTS
info script $::env(MODE_SDC)
flatten::run [read_file $::env(MODE_SDC)]

set text [string trim [join $flatten::lines "\n"]]
foreach forbidden {source /opt/ at_mean_arrival mean_clock_arrival clock_tree_built sdc_mode} {
  if {[string first $forbidden $text] >= 0} {
    error "constraints: the flat file would hold '$forbidden'"
  }
}
set stream [open $::env(SDC_FILE) w]
puts $stream $text
close $stream

dict for {clock pin} $flatten::referenced {
  puts "constraints: $clock port delays count from $pin"
}
puts "constraints: [llength [regexp -all -inline -line {^[a-z_]+ } $text]] commands from [file tail $::env(MODE_SDC)]"
