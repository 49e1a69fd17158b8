# Synthesis of one block: gatesyn tools/synth.tcl BLOCK OUT_DIR {INCLUDE_DIRS} FILES..
lassign $argv block out includes
set files [lrange $argv 3 end]

source flow/lib/kit.tcl
source flow/$block/setup.tcl
set_thread_count $::env(THREADS)

# kit
foreach lef [kit_lefs $flavours] {
    read_lef $lef
}
read_liberty [kit_liberty $corner $flavours]

# Macros come last, because the first library read sets the units.
foreach lib [macro_liberty $corner] {
    read_liberty $lib
}
set_dont_use $dont_use

# registers
# Keep every register of the RTL under its own name and polarity, so that the
# sign-off's RTL check and the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set options [list -top $block]
foreach dir $includes {
    lappend options -include $dir
}
if {[info exists synth_blackboxes]} {
    foreach box $synth_blackboxes {
        lappend options -blackbox $box
    }
}
read_rtl {*}$options $files
read_sdc -read_dir /opt/signoff constraints/$block.func.sdc

synthesize -stages $out/stages
report_results
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 5 > $out/synth_timing.rpt

# cell mix from the usage report: total, flops and the SLVT share
set cells 0
set flops 0
set slvt 0
set channel [open $out/synth_cells.rpt]
foreach line [split [read $channel] \n] {
    if {[scan $line "%d %f %s" count area name] != 3} {
        continue
    }
    if {$name eq "cells"} {
        set cells $count
    } elseif {[string match {DFF*} $name]} {
        incr flops $count
    }
    if {[string match {*_SL} $name]} {
        incr slvt $count
    }
}
close $channel
set share [expr {double($slvt) / max(1, $cells)}]
set summary [format "cells %d  flops %d  slvt %d (%.1f%%)" $cells $flops $slvt [expr {100 * $share}]]
set channel [open $out/synth_summary.txt w]
puts $channel $summary
close $channel
puts $summary
if {$share > $max_slvt_share} {
    error "SLVT share [format %.1f%% [expr {100 * $share}]] is over [expr {100 * $max_slvt_share}]%"
}

write_netlist $out/synth.v
