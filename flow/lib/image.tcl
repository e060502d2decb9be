# Layout picture

set block $::env(BLOCK)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block"}]

# Draw the placed block without its supply nets and signal wires
# Draw at four times the final width, since cells under a pixel are not
# drawn at all on the top's die; make scales the picture down.
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
read_db $build_dir/$stage.odb
save_image -width 3200 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Misc/Instances/Names false} \
  $build_dir/${block}_$stage.png
puts "Wrote $build_dir/${block}_$stage.png"
