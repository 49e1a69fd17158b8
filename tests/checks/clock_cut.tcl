# Bad input for the clock figures: the final database with the driver of
# one leaf clock net taken off, so that the registers on it get no clock

source flow/lib/start.tcl

read_db $build/final.odb
set leaf ""
foreach net [[ord::get_db_block] getNets] {
    if {[string match clknet_leaf_* [$net getName]]} {
        set leaf $net
        break
    }
}
if {$leaf eq ""} {
    error "no leaf clock net in $build/final.odb"
}
set driver [$leaf getFirstOutput]
puts "clock cut: [$leaf getName] loses its driver [[$driver getInst] getName]"
$driver disconnect

write_db $build/tests/clock_cut.odb
