yosys -import

set out_dir $::env(OUT_DIR)
set wrappers_expected $::env(WRAPPERS)
set timeout_s $::env(PROOF_TIMEOUT)

# DESIGN
# Kit cells and SRAMs come in as black boxes from their Liberty views. The
# RTL's own assertions are left out, since they speak of clock edges.
read_liberty -lib $::env(CELL_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty -lib $lib
}
read_slang --top c2d --ignore-assertions --threads 1 {*}$::env(RTL_FILES)
hierarchy -check -top c2d
memory_map
opt_clean

# Constants that the RTL leaves unknown become free values, so that no
# unknown is taken as 0 in the proof.
setundef -undriven -anyseq

# WRAPPERS
# Every SRAM macro sits in a wrapper as u_macro.
select -write $out_dir/macros.txt t:sky130_sram_*
set channel [open $out_dir/macros.txt]
set wrappers {}
foreach line [split [read $channel] "\n"] {
    if {$line eq ""} {
        continue
    }
    set name [lindex [split $line /] end]
    if {![string match *.u_macro $name]} {
        puts "port_enables: macro $name is not a wrapper's u_macro"
        exit 1
    }
    lappend wrappers [string range $name 0 end-[string length .u_macro]]
}
close $channel
set wrappers [lsort $wrappers]

if {[llength $wrappers] != $wrappers_expected} {
    puts "port_enables: [llength $wrappers] wrappers found, expected $wrappers_expected"
    puts "PORT ENABLES FAIL"
    exit 1
}

# PROOFS
# Registers, latches, macros and clock gates have no model in the solver,
# so their outputs are free: each implication is proved in every state and
# for every input. A port that can never be selected would prove nothing,
# so each select must also be satisfiable on its own.
set proved 0
set failed 0
set index 0
foreach wrapper $wrappers {
    foreach port {write read} {
        set select $wrapper.${port}_enable
        set clock_enable $wrapper.${port}_clock_enable
        set log $out_dir/proof-$index.log
        incr index

        tee -q -o $log sat -ignore_unknown_cells -timeout $timeout_s -set $select 1
        set channel [open $log]
        set text [read $channel]
        close $channel
        set selectable [regexp {SAT solving finished - model found:} $text]

        tee -q -o $log sat -ignore_unknown_cells -timeout $timeout_s -set $select 1 -prove $clock_enable 1 \
            -show $select -show $clock_enable
        set channel [open $log]
        set text [read $channel]
        close $channel

        if {!$selectable} {
            set verdict "FAIL, never selected or undecided"
        } elseif {[regexp {SAT proof finished - no model found: SUCCESS!} $text]} {
            set verdict proved
        } elseif {[regexp {SAT proof finished - model found: FAIL!} $text]} {
            set verdict "FAIL, counterexample in [file tail $log]"
        } else {
            set verdict "FAIL, undecided"
        }
        puts "port_enables: $wrapper $port: $verdict"
        if {$verdict eq "proved"} {
            incr proved
        } else {
            incr failed
        }
    }
}

# VERDICT
puts "port_enables: $proved of $index ports proved, $failed failed"
if {$failed == 0 && $proved == 2 * $wrappers_expected} {
    puts "PORT ENABLES PASS"
} else {
    puts "PORT ENABLES FAIL"
    exit 1
}
