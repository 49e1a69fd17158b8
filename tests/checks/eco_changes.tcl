# The ECO stage's change list on made-up snapshots: a clean repair must pass
# and a repair that leaves a setup miss, a slew violation and a resized
# protected register must fail with three misses

source flow/lib/eco.tcl
set block test
set modes {func}
set corners {SS FF}
set folder [lindex $argv 0]
file mkdir $folder

set masters {u_a BUFx2_ASAP7_75t_R u_b DFFHQNx1_ASAP7_75t_R}
set wires {n1 {10 4 0 0 5 5} n2 {20 6 0 0 9 9}}
set good [dict create func_SS {12.0 0.0 20.0} func_FF {200.0 0.0 11.0} limits {0 0 0}]
set bad [dict create func_SS {-3.0 -9.0 20.0} func_FF {200.0 0.0 11.0} limits {1 0 0}]
set protected [list {u_b} {clk}]

set clean [write_eco_changes $folder/clean.rpt [list $masters $wires] [list $masters $wires] $good $good $protected]
set channel [open $folder/clean.rpt]
set text [read $channel]
close $channel
if {$clean != 0 || ![string match "*no change*" $text]} {
    puts "test eco-changes: FAIL a clean repair gave $clean misses"
    exit 1
}

set resized {u_a BUFx2_ASAP7_75t_R u_b DFFHQNx2_ASAP7_75t_R u_c BUFx4_ASAP7_75t_R}
set rerouted {n1 {10 4 0 0 5 5} n2 {24 8 0 0 9 9}}
set misses [write_eco_changes $folder/bad.rpt [list $masters $wires] [list $resized $rerouted] $good $bad $protected]
if {$misses != 3} {
    puts "test eco-changes: FAIL the bad repair gave $misses misses, not 3"
    exit 1
}
puts "test eco-changes: PASS a clean repair passed and the bad one failed with 3 misses"
