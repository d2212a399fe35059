# Rows stop 40 um short of every macro, so no cell lands in a halo
cut_rows -halo_width_x 40 -halo_width_y 40
