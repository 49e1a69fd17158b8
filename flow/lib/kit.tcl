# ASAP7 kit files and their reading

# Platform folder of the kit, from the environment that make sets
proc kit_dir {} {
    return $::env(PLATFORM_DIR)
}

# Liberty files of one corner (SS, TT or FF) for the threshold flavours given,
# in their order, so that the first flavour's files come first
proc kit_liberty {corner flavours} {
    set files {}
    foreach flavour $flavours {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set found [lsort [glob [kit_dir]/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
            lappend files [lindex $found 0]
        }
    }
    return $files
}

# Technology LEF first, then the cell LEF of each flavour
proc kit_lefs {flavours} {
    set files [list [kit_dir]/lef/asap7_tech_1x_201209.lef]
    foreach flavour $flavours {
        set tag [dict get {LVT L RVT R SLVT SL} $flavour]
        lappend files [kit_dir]/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    return $files
}

# Reads the kit's LEF into a new session
proc read_kit_lefs {flavours} {
    foreach lef [kit_lefs $flavours] {
        read_lef $lef
    }
}

# Reads one corner's Liberty; a saved database brings its own LEF
proc read_kit_liberty {corner flavours} {
    foreach lib [kit_liberty $corner $flavours] {
        read_liberty $lib
    }
}

# Routing tracks of the kit over an initialized floorplan
proc kit_tracks {} {
    source [kit_dir]/openRoad/make_tracks.tcl
}

# Macro views of a block, from its setup: macro_lefs, and macro_liberty with
# each corner's files. A block without macros has neither.
proc macro_lefs {} {
    if {![info exists ::macro_lefs]} {
        return {}
    }
    return $::macro_lefs
}

proc macro_liberty {corner} {
    if {![info exists ::macro_liberty]} {
        return {}
    }
    if {![dict exists $::macro_liberty $corner]} {
        error "kit: no macro Liberty at corner $corner"
    }
    return [dict get $::macro_liberty $corner]
}

# The kit's cell LEF and then the macros' abstracts
proc read_block_lefs {flavours} {
    read_kit_lefs $flavours
    foreach lef [macro_lefs] {
        read_lef $lef
    }
}

# One corner's Liberty of the kit, then that of the macros
proc read_block_liberty {corner flavours} {
    read_kit_liberty $corner $flavours
    foreach lib [macro_liberty $corner] {
        read_liberty $lib
    }
}

# Fill and decap cells in every flavour, because each filler carries its own
# implant and a gap takes the implant of the cells beside it
proc kit_fill_cells {} {
    set cells {}
    foreach tag {L R SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend cells ${cell}_ASAP7_75t_$tag
        }
    }
    return $cells
}
