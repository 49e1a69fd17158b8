# The kit's and the macros' Liberty at one corner for the own checks'
# timing sessions, with the SEQ libraries taken from the copies whose clock
# gates have no condition on their CLK to GCLK arcs (scripts/handoff_sdc.mk
# says why)
proc read_check_liberty {corner flavours} {
    suppress_msg 1212
    foreach lib [concat [kit_liberty $corner $flavours] [macro_liberty $corner]] {
        if {[string match *_SEQ_* [file tail $lib]]} {
            set lib build/liberty/[file tail $lib]
            if {![file exists $lib]} {
                error "no clock gate copy $lib"
            }
        }
        read_liberty $lib
    }
}
