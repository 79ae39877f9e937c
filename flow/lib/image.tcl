# Layout picture of the placed block, about 800 pixels wide

read_db $::env(RESULTS_DIR)/3_place.odb

# Supply straps hide the cells, so they are left out
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
