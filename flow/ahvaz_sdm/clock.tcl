# ahvaz_sdm clock trees: clk_corr enters at the west end of the spine and
# reaches about 6,000 flops, the twelve tiles and the six SRAMs. pclk reaches
# the APB side of the bridge in the west strip.

set top [ord::get_db_block]

# The tree builder would hang the SRAMs on the tiles' macro tree and clock
# them well before the engine's flops, which costs hold buffers on every SRAM
# pin. Their clock pins leave the net while the tree is built, and each joins
# the leaf net of the flop nearest to it afterwards.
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
    $pin connect $nearest
    puts "clock: [[$pin getInst] getName] on [$nearest getName]"
}
