# Row cuts

# Remove the rows under every macro and its halo
# The kit has no tap or end cap cells, so this is the whole step.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 20
