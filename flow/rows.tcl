# Rows around the macros

# Cut rows close to every macro edge
# The pin edges keep their halo as soft blockages from the macro placement, so rows stay there for hold cells.
cut_rows -halo_width_x 4 -halo_width_y 4
