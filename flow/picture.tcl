# Picture of the final layout for the run records
read_db $::env(STAGE_IN)

# Supply straps and fill hide the signal wiring at this scale, and the cells
# are too small to draw, so their density is shown.
save_image -width 900 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE)
