# ahvaz_sdm pin placement

# Places pins in the order given along the west or east edge on M4, from a
# height in um, one step apart (negative steps go south). Pins are 0.192 um
# long and placed by their centre.
proc place_side_pins {side names start step} {
    set x [expr {$side eq "west" ? 0.096 : $::die_width - 0.096}]
    set y $start
    foreach name $names {
        set track [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer M4 -location [list $x $track] \
            -pin_size {0.192 0.024} -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# crossing bus
# Bit i of mem_wr_in on the north edge and bit i of mem_wr_out on the south
# edge share one x, on M7, and the 288 bits are spread evenly over the tile
# array (1.28 um apart with 58 um tiles). Each bit then runs straight down
# over the tiles through its three stages.
set crossing_x {}
for {set bit 0} {$bit < 288} {incr bit} {
    set x [expr {$core_x + $array_west + ($bit + 0.5) * $array_width / 288}]
    set x [expr {0.016 + round(($x - 0.016) / 0.064) * 0.064}]
    lappend crossing_x $x
    place_pin -pin_name "mem_wr_in\[$bit\]" -layer M7 -location [list $x [expr {$die_height - 0.096}]] \
        -pin_size {0.032 0.192} -force_to_die_boundary
    place_pin -pin_name "mem_wr_out\[$bit\]" -layer M7 -location [list $x 0.096] \
        -pin_size {0.032 0.192} -force_to_die_boundary
}

# west edge
# The clock, the samples and the scan ports meet the west end of the spine,
# where the port registers and the first broadcast stage are. The APB bridge
# takes the north part of the west strip.
set spine_centre [expr {$core_y + ($spine_bottom + $spine_top) / 2}]
place_side_pins west clk_corr $spine_centre 0
place_side_pins west [concat sample_valid [bus sample_lower 4] [bus sample_upper 4]] \
    [expr {$spine_centre + 1.296}] 0.432
place_side_pins west [concat rst_corr_n scan_en [bus scan_in 8] [bus scan_out 8]] \
    [expr {$spine_centre - 1.296}] -0.432

set apb_pins [concat pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 16] \
    [bus apb_pwdata 32] apb_pready apb_pslverr [bus apb_prdata 32]]
place_side_pins west $apb_pins [expr {$spine_centre + 20}] 0.864

# east edge
# The metric stream leaves north of the SRAM columns, where the engine's
# output FIFO ends, six M4 tracks apart.
set metric_pins [concat metric_ready metric_valid [bus metric_data 64]]
set metric_start [expr {$column_top + $macro_halo + 1}]
set metric_end [expr {$metric_start + 0.288 * [llength $metric_pins]}]
if {$metric_end > $core_y + $core_height} {
    error "floorplan: the metric pins need up to $metric_end um, over the core"
}
place_side_pins east $metric_pins $metric_start 0.288
