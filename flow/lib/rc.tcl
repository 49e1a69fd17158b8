# Wire parasitics for estimates ahead of extraction

# The kit's layer values for signals. The clock is estimated on M5, where the
# tree is routed, because the kit's clock figure (51 ohm/um) is nearly three
# times that layer's resistance.
proc set_block_rc {} {
    source [kit_dir]/setRC.tcl
    set_wire_rc -clock -layer M5
}
