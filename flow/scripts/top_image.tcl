# Layout picture of the placed top: partitions, top cells and pins

# Without the GUI, save_image takes its display settings only as options.
read_db $::env(IMAGE_ODB)
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
puts "Image: $::env(IMAGE_FILE)"
