# Bad input for the buffer counts: the top's final database with one
# third-stage crossing flop's output taken off its net

source flow/lib/start.tcl

read_db $build/final.odb
set flop [[ord::get_db_block] findInst "u_crossing.u_stage3_bit\\\[5\\\].u_flop"]
if {$flop eq "NULL"} {
    error "no third-stage crossing flop for bit 5 in $build/final.odb"
}
puts "crossing cut: [$flop getName] loses its output net"
[$flop findITerm QN] disconnect

write_db $build/tests/crossing_cut.odb
