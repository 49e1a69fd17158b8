# ahvaz_sdm clock trees: clk_corr enters at the west end of the spine and
# reaches about 6,000 flops, the twelve tiles and the eight SRAMs. pclk reaches
# the APB side of the bridge in the west strip.

set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]

# The tree builder would hang the SRAMs on the tiles' macro tree and clock
# them well before the engine's flops, which costs hold buffers on every SRAM
# pin. Their clock pins leave the net while the tree is built, and each gets
# a buffer of its own on the register tree afterwards.
set sram_clocks {}
foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] in {fakeram_256x64 fakeram7_256x32}} {
        set pin [$inst findITerm clk]
        lappend sram_clocks [list $pin [[$pin getNet] getName]]
        $pin disconnect
    }
}

# The tiles' views carry their insertion (about 260 ps at SS) as clock tree
# paths, and the builder balances the register tree against it. The skew
# bound keeps the port registers within sign-off's 30 ps of the mean arrival.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
    -sink_clustering_size 20 -sink_clustering_max_diameter 40 -max_skew 25

# SRAMs onto the register tree
# Each SRAM gets a clock buffer of its own beside its clock pin, driven by
# the net that drives the leaf buffer of the register nearest to it, so that
# it is clocked with that register's neighbours. Hung on the leaf net itself,
# the SRAM's pin and the wire to it had slowed that net's edges: the first
# whole sign-off of the top found 133 register clock pins over 60 ps at TT,
# all on the leaf nets that carried an SRAM.
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set sram_index 0
foreach item $sram_clocks {
    lassign $item pin root
    lassign [$pin getAvgXY] found x y
    set nearest ""
    set best 0
    foreach inst [$top getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set net [$clock getNet]
        if {![string match "clknet*$root*" [$net getName]]} {
            continue
        }
        lassign [inst_centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $net
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "clock: no leaf net of $root near [[$pin getInst] getName]"
    }
    set leaf_driver [[$nearest getFirstOutput] getInst]
    set leaf_input ""
    foreach iterm [$leaf_driver getITerms] {
        if {[$iterm isInputSignal]} {
            set leaf_input [$iterm getNet]
        }
    }
    if {$leaf_input eq "" || $leaf_input eq "NULL"} {
        error "clock: leaf buffer [$leaf_driver getName] has no input net"
    }
    set name clkbuf_sram_$sram_index
    incr sram_index
    set buffer [odb::dbInst_create $top $sram_buffer $name]
    set net [odb::dbNet_create $top ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf_input
    [$buffer findITerm Y] connect $net
    $pin connect $net
    # beside the pin, outside the SRAM's pin edge; legal placement follows
    set box [[$pin getInst] getBBox]
    if {$x - [$box xMin] > [$box xMax] - $x} {
        set bx [expr {[$box xMax] + round(2.5 * $dbu)}]
    } else {
        set bx [expr {[$box xMin] - round(3.0 * $dbu)}]
    }
    $buffer setLocation $bx [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    puts "clock: [[$pin getInst] getName] on $name, from [$leaf_input getName] beside [$leaf_driver getName]"
}

# crossing bus's first stage
# Its flops are port registers, which sign-off holds within 5% of the period
# of the registers' mean clock arrival (40 ps at 800 ps). They stand along
# the north and south edges under the tile pins, where the routed tree
# reaches them first: in the first builds for 800 ps they were clocked 39.7
# to 43.1 ps before the mean at SS, though within 2.4 ps of it on this
# stage's estimates. Each leaf net that reaches the stage drives it through
# a buffer of its own beside the leaf buffer, one cell later. A buffer in the
# middle of the flops had moved them 40 to 58 ps, past the mean, and the
# inputs' hold strings then had too little room at SS.
source flow/ahvaz_sdm/crossing_clock.tcl
set crossing_loads [dict create]
foreach inst [$top getInsts] {
    set pin [$inst findITerm CLK]
    if {[string match {u_crossing.u_stage1_bit*} [$inst getName]] && $pin ne "NULL"} {
        if {[$pin getNet] eq "NULL"} {
            error "clock: [$inst getName] has no clock net"
        }
        dict lappend crossing_loads [[$pin getNet] getName] $pin
    }
}
if {[dict size $crossing_loads] == 0} {
    error "clock: no first-stage crossing flop on the tree"
}
dict for {leaf pins} $crossing_loads {
    delay_clock_loads clkbuf_crossing_first_[incr crossing_index] $leaf $pins
}
puts "clock: [dict size $crossing_loads] leaf nets drive the first crossing stage through buffers of their own"
