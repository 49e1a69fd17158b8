# Hand-off parasitics of a routed block, extracted by OpenROAD from the
# final DEF with the kit's rules and via resistances (EXTRACT_DEF and
# EXTRACT_SPEF name another DEF and SPEF)

source flow/lib/kit.tcl
set block $::env(BLOCK)
set build [expr {[info exists ::env(BUILD)] ? "$::env(BUILD)/$block" : "build/$block"}]
source flow/$block/setup.tcl
set def [expr {[info exists ::env(EXTRACT_DEF)] ? $::env(EXTRACT_DEF) : "$build/final.def"}]
set spef [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "$build/final.spef"}]

read_block_lefs $flavours
read_def $def

# via resistances
# The technology LEF gives the cut layers no resistance, so vias would
# extract as shorts. Each cut layer takes the kit's value from setRC.tcl,
# which is in kilohms per cut.
set kit_rc [interp create -safe]
$kit_rc eval {
    proc set_wire_rc {args} {}
    proc set_layer_rc {args} {
        global vias
        set via [lsearch -exact $args -via]
        set resistance [lsearch -exact $args -resistance]
        if {$via >= 0 && $resistance >= 0} {
            dict set vias [lindex $args $via+1] [lindex $args $resistance+1]
        }
    }
    set vias {}
}
set channel [open [kit_dir]/setRC.tcl]
$kit_rc eval [read $channel]
close $channel
dict for {layer kilohms} [$kit_rc eval {set vias}] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    puts [format "via resistance: %s %.1f ohm" $layer [expr {$kilohms * 1000.0}]]
}
interp delete $kit_rc

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file [kit_dir]/rcx_patterns.rules
write_spef $spef

# fixed date line
# The writer stamps the time of writing, which would give each rebuild of an
# unchanged layout a new hash in the hand-off MANIFEST.
set channel [open $spef]
set parasitics [read $channel]
close $channel
if {![regsub -line {^\*DATE .*$} $parasitics {*DATE ""} parasitics]} {
    error "extraction: no *DATE line in $spef"
}
set channel [open $spef w]
puts -nonewline $channel $parasitics
close $channel
