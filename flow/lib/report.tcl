# Stage reports and checks

# Cell counts of the block: standard cells without taps and fill, flops,
# SLVT cells, macros, the area of cells, taps and macros in um2, that of the
# macros alone, and the core area
proc cell_mix {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set mix [dict create cells 0 flops 0 slvt 0 taps 0 macros 0 area 0.0 macro_area 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        dict set mix area [expr {[dict get $mix area] + $area}]
        if {[$master isBlock]} {
            dict incr mix macros
            dict set mix macro_area [expr {[dict get $mix macro_area] + $area}]
            continue
        }
        if {[$master getType] eq "CORE_WELLTAP"} {
            dict incr mix taps
            continue
        }
        if {[$master getName] in $::fill_cells} {
            dict set mix area [expr {[dict get $mix area] - $area}]
            continue
        }
        dict incr mix cells
        set name [$master getName]
        if {[string match {DFF*} $name] || [string match {SDF*} $name]} {
            dict incr mix flops
        }
        if {[string match {*_SL} $name]} {
            dict incr mix slvt
        }
    }
    set core [$block getCoreArea]
    dict set mix core [expr {double([$core dx]) * [$core dy] / $units / $units}]
    return $mix
}

# Prints the cell mix and utilization. Where there are macros, the standard
# cells and taps are also held to the core area that the macros leave.
proc print_cell_mix {mix} {
    set slvt [expr {double([dict get $mix slvt]) / max(1, [dict get $mix cells])}]
    puts [format "cells %d  flops %d  slvt %.1f%%  taps %d" \
        [dict get $mix cells] [dict get $mix flops] [expr {100 * $slvt}] [dict get $mix taps]]
    set core [dict get $mix core]
    if {$core <= 0} {
        return
    }
    puts [format "cell and tap area %.1f um2  core %.1f um2  utilization %.1f%%" \
        [dict get $mix area] $core [expr {100 * [dict get $mix area] / $core}]]
    set macro_area [dict get $mix macro_area]
    if {[dict get $mix macros] > 0} {
        set cell_area [expr {[dict get $mix area] - $macro_area}]
        set free [expr {$core - $macro_area}]
        puts [format "macros %d  %.1f um2  standard cells and taps %.1f um2 in %.1f um2 outside the macros  utilization %.1f%%" \
            [dict get $mix macros] $macro_area $cell_area $free [expr {100 * $cell_area / max(1.0, $free)}]]
    }
}

# Prints the cell mix and writes the stage's timing report
proc report_stage {stage} {
    set mix [cell_mix]
    print_cell_mix $mix

    set file $::build/$stage.timing.rpt
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
    report_wns -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_worst_slack -max -digits 1
    report_wns -digits 1
    report_tns -digits 1
    return $mix
}

# Reads an SDC file, into a mode if one is given, and fails on any warning
# while reading it, such as a name that matches nothing, but those that the
# tool's hooks tolerate
proc read_constraints {file {mode ""}} {
    set command [list read_sdc $file]
    if {$mode ne ""} {
        set command [list read_sdc -mode $mode $file]
    }
    with_output_to_variable text $command
    puts -nonewline $text
    foreach line [split $text \n] {
        if {[regexp {^\[(WARNING|ERROR) (STA-[0-9]+)\]} $line -> kind code]
            && $code ni [layout_tolerated_warnings]} {
            error "constraints: $file: $line"
        }
    }
}

# Fails the stage when check_setup finds an unconstrained endpoint, an
# unclocked register, a loop or any other fault of the constraints
proc check_constraints {} {
    set file $::build/check_setup.rpt
    check_setup -verbose > $file
    set text [read [set channel [open $file]]]
    close $channel
    if {[regexp -line {^(Warning|Error).*} $text line]} {
        error "constraints: $line (see $file)"
    }
}

# Fails the stage on a supply pin without a net and, where the cells are
# legal or not yet placed, on a supply net that the grid does not reach
proc check_supplies {{grid 1}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open > 0} {
        error "supplies: $open supply pins are not connected"
    }
    foreach net [[ord::get_db_block] getNets] {
        if {$grid && [$net getSigType] in {POWER GROUND}} {
            check_power_grid -net [$net getName]
        }
    }
}

# Fails the stage on a macro that is not placed and fixed inside the core,
# or that overlaps another
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            error "macros: [$inst getName] is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: [$inst getName] lies outside the core"
        }
        foreach other $macros {
            set next [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$next xMax] && [$box xMax] > [$next xMin]
                && [$box yMin] < [$next yMax] && [$box yMax] > [$next yMin]} {
                error "macros: [$inst getName] overlaps [$other getName]"
            }
        }
    }
    puts "macros: [llength $macros] placed legally"
}
