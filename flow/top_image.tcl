# Top layout picture
read_db $::env(STAGE_INPUT)

# Show the tiles, cells, pins and regions without the power grid
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} \
  $::env(IMAGE)
