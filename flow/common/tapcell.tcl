# Row cutting

# Cut the rows under each SRAM and its halo, so the gap between two SRAMs in
# a row keeps no rail that the grid cannot reach. IHP needs no tap cells.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
