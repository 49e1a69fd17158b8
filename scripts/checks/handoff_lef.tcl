# Reads a hand-off abstract as the placer would, after the kit's LEF, and
# lists its macro's size and pins into HANDOFF_REPORT

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl

read_kit_lefs $flavours
read_lef $::env(HANDOFF_LEF)

set db [ord::get_db]
set macro [$db findMaster $::env(BLOCK)]
if {$macro eq "NULL" || $macro eq ""} {
    error "no macro $::env(BLOCK) in $::env(HANDOFF_LEF)"
}
set dbu [expr {double([[$db getTech] getDbUnitsPerMicron])}]

set report [open $::env(HANDOFF_REPORT) w]
set origin [$macro getOrigin]
puts $report [format "macro %s %s %.4f %.4f %.4f %.4f" [$macro getName] [$macro getType] \
    [expr {[lindex $origin 0] / $dbu}] [expr {[lindex $origin 1] / $dbu}] \
    [expr {[$macro getWidth] / $dbu}] [expr {[$macro getHeight] / $dbu}]]

foreach term [$macro getMTerms] {
    set shapes {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            lappend shapes [format "%s:%.4f,%.4f,%.4f,%.4f" [$layer getName] \
                [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
    }
    puts $report "pin [$term getName] [$term getIoType] [$term getSigType] $shapes"
}

puts $report "end"
close $report
