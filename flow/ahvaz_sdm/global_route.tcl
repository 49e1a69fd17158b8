# ahvaz_sdm on the global routes, ahead of repair: the crossing bus's third stage

# The third stage's flops are port registers too, and the routed tree
# reached some of its leaf nets 30 to 41 ps before the registers' mean at SS
# and others up to 16 ps after it. This stage's estimates ranked the leaf
# nets as the extracted wires did, within about 12 ps, where the tree's own
# stage had them all within 6 ps of the mean. So the leaf nets more than
# 25 ps early here get a buffer of their own beside the leaf buffer, as the
# first stage has.
source flow/ahvaz_sdm/crossing_clock.tcl
set arrivals [::clock_arrival::sinks clk_corr]
set slow_scene [lsearch -inline -glob [dict keys $arrivals] *_SS]
if {$slow_scene eq ""} {
    error "global route: no clk_corr arrivals at SS"
}
set arrivals [dict get $arrivals $slow_scene]
set mean_arrival [::clock_arrival::mean $arrivals]
set crossing_loads [dict create]
foreach pin [dict keys $arrivals] {
    set name [get_full_name [$pin instance]]
    if {[string match u_crossing.u_stage3_bit* $name]} {
        set iterm [[[ord::get_db_block] findInst $name] findITerm CLK]
        dict lappend crossing_loads [[$iterm getNet] getName] [list $iterm [dict get $arrivals $pin]]
    }
}
if {[dict size $crossing_loads] == 0} {
    error "global route: no third-stage crossing flop on the tree"
}
set delayed 0
dict for {leaf loads} $crossing_loads {
    set offset [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads] - $mean_arrival}]
    if {$offset < -25.0} {
        delay_clock_loads clkbuf_crossing_third_[incr delayed] $leaf [lmap load $loads {lindex $load 0}]
    }
}
puts "global route: $delayed of [dict size $crossing_loads] third-stage leaf nets more than 25 ps early get a buffer of their own"
