# Top rows

# Keep the third row of the port buffer strip, whose top edge touches the partitions. With the
# default halo that row is cut, and the strip under u_site0, which has no channel to its west, held
# its port buffers at 100% of two rows.
cut_rows -halo_width_x 2 -halo_width_y 0
