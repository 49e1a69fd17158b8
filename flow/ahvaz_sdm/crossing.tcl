# ahvaz_sdm crossing bus stages: each bit's three flops under its pins

# The flop of the given master pattern whose pin reads the net
proc crossing_load {net pin pattern} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq $pin
            && [string match $pattern [[$inst getMaster] getName]]
            && [string match *u_crossing* [$inst getName]]} {
            return $inst
        }
    }
    error "floorplan: no crossing flop $pattern reads [$net getName]"
}

# Instances already placed in the rows, by the row's lower edge, as
# intervals of x in database units
set occupied [dict create]
foreach inst [$top getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Width of the widest drive strength of a master, from any flavour
proc widest_variant {master} {
    regsub {x[0-9p]+_(ASAP7_75t)_[A-Z]+$} [$master getName] {x*_\1_*} pattern
    set widest [$master getWidth]
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {[string match $pattern [$other getName]]} {
                set widest [expr {max($widest, [$other getWidth])}]
            }
        }
    }
    return $widest
}

# Puts a flop into the row at the site nearest to x (in um), clear of the
# taps and of the flops placed before it. The flops stay fixed while repair
# may upsize them in place, so each keeps room for its widest drive strength.
proc place_in_row {inst row x} {
    set box [$row getBBox]
    set y [$box yMin]
    set site [[$row getSite] getWidth]
    set width [widest_variant [$inst getMaster]]
    set want [expr {[$box xMin] + round(([to_dbu $x] - $width / 2 - [$box xMin]) / double($site)) * $site}]
    for {set step 0} {$step < 200} {incr step} {
        set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
        set left [expr {$want + $shift}]
        set right [expr {$left + $width}]
        if {$left < [$box xMin] || $right > [$box xMax]} {
            continue
        }
        set free 1
        if {[dict exists $::occupied $y]} {
            foreach span [dict get $::occupied $y] {
                if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
        }
        if {$free} {
            $inst setOrient [$row getOrient]
            $inst setLocation $left $y
            $inst setPlacementStatus FIRM
            dict lappend ::occupied $y [list $left $right]
            return
        }
    }
    error "floorplan: no room for [$inst getName] near x = $x"
}

# The full-width rows whose lower edge is at the given height above the core
proc row_at {height} {
    set y [to_dbu [expr {$::core_y + $height}]]
    foreach row [$::top getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return $row
        }
    }
    error "floorplan: no row at [expr {$::core_y + $height}] um"
}

# rows of the three stages
# Stage 1 takes the two rows along the north edge, stage 3 the two along the
# south edge, and stage 2 the two middle rows of the spine. Alternate bits
# go to alternate rows, so that each flop (1.35 um, 1.67 um at its widest)
# has twice the bit pitch of row.
set spine_middle [grid_down [expr {($spine_bottom + $spine_top) / 2}] $row_height]
set stage_rows [dict create \
    1 [list [row_at [expr {$core_height - $row_height}]] [row_at [expr {$core_height - 2 * $row_height}]]] \
    2 [list [row_at [expr {$spine_middle - $row_height}]] [row_at $spine_middle]] \
    3 [list [row_at 0] [row_at $row_height]]]

# Each bit is traced from its input port through the stages to its output
# port, so that a stage that is not a plain chain of three flops stops the
# floorplan.
for {set bit 0} {$bit < 288} {incr bit} {
    set net [[$top findBTerm "mem_wr_in\[$bit\]"] getNet]
    set first [crossing_load $net D DFFHQx4*]
    set second [crossing_load [[$first findITerm Q] getNet] D SDFH*]
    set third [crossing_load [[$second findITerm QN] getNet] D SDFH*]
    set out [[$third findITerm QN] getNet]
    if {[$top findBTerm "mem_wr_out\[$bit\]"] ni [$out getBTerms]} {
        error "floorplan: [$third getName] does not drive mem_wr_out\[$bit\]"
    }
    set x [lindex $crossing_x $bit]
    set lane [expr {$bit % 2}]
    place_in_row $first [lindex [dict get $stage_rows 1] $lane] $x
    place_in_row $second [lindex [dict get $stage_rows 2] $lane] $x
    place_in_row $third [lindex [dict get $stage_rows 3] $lane] $x
}
puts "floorplan: 864 crossing flops placed under their pins"
