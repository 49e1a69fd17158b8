# corr_tile clock tree: clk_corr enters at the middle of the north edge and
# reaches about 4,700 flops, most of them behind the 49 clock gates of the
# accumulator, context and slot entries

# The skew bound keeps the builder from spending skew on timing, so that the
# registers on port paths stay within sign-off's 30 ps of the mean arrival.
# The builder keeps about 44 ps of the bound back for legalizing and routing:
# at 25 ps it balanced the tree to 9 ps with 423 buffers, and at 55 ps it
# built 233 buffers with 17 ps of skew, 0.33 mW less at 800 ps.
# With BUFx12 and BUFx16f in the list and clusters of up to 30 sinks, a
# trial on one placement took 403 tree buffers in place of 441 and reached
# the registers 13 ps earlier at SS.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
    -sink_clustering_size 30 -sink_clustering_max_diameter 60 -max_skew 55
