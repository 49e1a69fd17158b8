# Moves the clock pins given, all on one leaf net of the tree, behind a
# buffer of their own placed beside the leaf buffer, which clocks them one
# cell later
proc delay_clock_loads {name leaf pins} {
    set top [ord::get_db_block]
    set leaf_net [$top findNet $leaf]
    set driver [[$leaf_net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set buffer [odb::dbInst_create $top [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
    set net [odb::dbNet_create $top ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf_net
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
