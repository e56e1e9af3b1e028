# Picture of the placed layout

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# Hide the rails and the TopMetal1 straps so the cells show
save_image -width 640 \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/Metal1 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
puts "image: $::env(IMAGE_FILE)"
