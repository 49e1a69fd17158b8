# Setup timing of the read ports of the tile's accumulator and context files

set block $::env(BLOCK)
source flow/lib/kit.tcl
source flow/lib/hooks.tcl
source flow/lib/rc.tcl
source flow/lib/report.tcl
source flow/$block/setup.tcl
set_thread_count $::env(THREADS)

# CHECK_GRADE names the speed grade's sign-off configuration, and the
# constraints take its period from CLK_CORR_PERIOD.
set name "check read-ports [expr {[info exists ::env(CHECK_GRADE)] ? $::env(CHECK_GRADE) : {}}]"

proc give_up {reason} {
    puts "$::name: FAIL $reason"
    exit 1
}

if {![info exists ::env(CHECK_GRADE)] || ![info exists ::env(CLK_CORR_PERIOD)]} {
    give_up "CHECK_GRADE and CLK_CORR_PERIOD must be set"
}

# layout (database or DEF), constraints, and parasitics from SPEF, the
# routed wires or placement
set layout $::env(CHECK_LAYOUT)
if {![file exists $layout]} {
    give_up "no layout $layout"
}
read_kit_liberty $corner $flavours
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_kit_lefs $flavours
    read_def $layout
}

# Path exceptions are kept as they are read, to hold them against the ports
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
    rename $command ::check_$command
    proc $command {args} [format {
        lappend ::exceptions [list %1$s $args]
        uplevel 1 [list ::check_%1$s {*}$args]
    } $command]
}
foreach sdc $::env(CHECK_SDC) {
    if {[catch {read_constraints $sdc} message]} {
        give_up $message
    }
}
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} elseif {$routed} {
    set_extraction_rules_file [kit_dir]/rcx_patterns.rules
    layout_extract
} else {
    set_block_rc
    estimate_parasitics -placement
}

# A built clock tree is timed as it is, an ideal clock otherwise
set clock_net [[[ord::get_db_block] findBTerm $scan_clock] getNet]
set tree 0
foreach iterm [$clock_net getITerms] {
    if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set tree 1
    }
}
if {$tree} {
    set_propagated_clock [all_clocks]
}
set period [get_property [get_clocks $scan_clock] period]
if {abs($period - $::env(CLK_CORR_PERIOD)) > 0.01} {
    give_up "$scan_clock has a period of $period ps, not the grade's $::env(CLK_CORR_PERIOD) ps"
}

# read ports: address registers and the registers that take the data. The
# drain port is the accumulator file's third read port.
set accumulator_address {u_schedule\.read_(second|group\[[0-9]+\])\$.*}
set context_address {(u_schedule\.read_second|u_sample_register\.valid)\$.*}
set context_fields {(carrier|code|lfsr_a|lfsr_b|chip_count|delay)\[[0-9]+\]\$.*}
set ports [list \
    accumulator-unit0 $accumulator_address {g_unit\[0\]\.u_unit\.entry\[[0-9]+\]\$.*} \
    accumulator-unit1 $accumulator_address {g_unit\[1\]\.u_unit\.entry\[[0-9]+\]\$.*} \
    accumulator-drain {u_schedule\.(read_second|read_group\[[0-9]+\]|drain_slot\[[0-9]+\])\$.*} \
        {u_drain_port\.drain_data\[[0-9]+\]\$.*} \
    context-unit0 $context_address "g_unit\\\[0\\\]\\.u_code_generator\\.$context_fields" \
    context-unit1 $context_address "g_unit\\\[1\\\]\\.u_code_generator\\.$context_fields"]

# Whether the objects of an exception's option take in a register of the
# list; a clock takes in all of its registers
proc takes_in {objects registers} {
    foreach object $objects {
        if {[regexp {_p_Clock$} $object]} {
            if {[get_name $object] eq $::scan_clock} {
                return 1
            }
            continue
        }
        if {[regexp {_p_(Instance|Pin)$} $object]} {
            set name [get_full_name $object]
            regexp {^(.*)/[^/]+$} $name -> name
            if {$name in $registers} {
                return 1
            }
            continue
        }
        regexp {^(.*)/[^/]+$} $object -> object
        foreach register $registers {
            if {[string match $object $register]} {
                return 1
            }
        }
    }
    return 0
}

# The exceptions that cover a path from one list of registers to another
proc covering {from to} {
    set from_names [lmap cell $from {get_full_name $cell}]
    set to_names [lmap cell $to {get_full_name $cell}]
    set found {}
    foreach exception $::exceptions {
        lassign $exception command arguments
        set options [dict create]
        for {set index 0} {$index < [llength $arguments]} {incr index} {
            set word [lindex $arguments $index]
            if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge kind]} {
                incr index
                dict lappend options $kind {*}[lindex $arguments $index]
            }
        }
        if {[dict exists $options from] && ![takes_in [dict get $options from] $from_names]} {
            continue
        }
        if {[dict exists $options to] && ![takes_in [dict get $options to] $to_names]} {
            continue
        }
        lappend found $command
    }
    return $found
}

set failures {}
set figures {}
foreach {port from_pattern to_pattern} $ports {
    set from [get_cells -quiet -regexp $from_pattern]
    set to [get_cells -quiet -regexp $to_pattern]
    if {[llength $from] == 0 || [llength $to] == 0} {
        give_up "$port: [llength $from] address and [llength $to] data registers found"
    }

    set covered [covering $from $to]
    if {[llength $covered] > 0} {
        lappend failures "$port is covered by [join $covered {, }]"
    }

    # one path to every data register from each address register, none of
    # them relaxed
    set timed [dict create]
    set relaxed 0
    set worst ""
    foreach start $from {
        with_output_to_variable report {
            report_checks -from $start -to $to -path_delay max -format end \
                -group_path_count 100000 -endpoint_path_count 1 -digits 2
        }
        foreach {line endpoint required actual slack} [regexp -all -inline -line \
                {^(\S+)/\S+ \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $report] {
            dict set timed $endpoint 1
            if {$required > 1.5 * $period} {
                incr relaxed
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    set endpoints [dict size $timed]

    # launch and capture edges of the worst path
    with_output_to_variable path {
        report_checks -from $from -to $to -path_delay max -format full -digits 2
    }
    set edges [regexp -all -inline -line {^\s*([-\d.]+)\s+[-\d.]+\s+clock \S+ \((rise|fall) edge\)} $path]
    set cycle ""
    if {[llength $edges] == 6} {
        set cycle [expr {[lindex $edges 4] - [lindex $edges 1]}]
    }
    set setup [regexp {library setup time} $path]

    puts "$port: [llength $from] address registers, $endpoints of [llength $to] data registers timed,\
        worst slack $worst ps, capture $cycle ps after launch"
    lappend figures "$port $worst"
    if {$endpoints != [llength $to]} {
        lappend failures "$port has [expr {[llength $to] - $endpoints}] registers without a timed path"
    }
    if {$relaxed > 0} {
        lappend failures "$port has $relaxed paths with more than a cycle"
    }
    if {$cycle eq "" || abs($cycle - $period) > 0.01 || !$setup} {
        lappend failures "$port worst path is not a single-cycle setup check"
    }
    if {$worst eq "" || $worst < 0} {
        lappend failures "$port slack $worst ps"
    }
}

set figure "worst slack (ps) [join $figures {, }] at $corner, clk_corr [format %g $period] ps"
if {[llength $failures] > 0} {
    puts "$name: FAIL $figure: [join $failures {; }]"
    exit 1
}
puts "$name: PASS $figure"
