# cells are smaller than a pixel at this width, so the picture shows their density, and the top's stays under 150 KB
proc save_layout_image {def png lefs} {
  read_kit_lef {RVT LVT SLVT}
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
  save_image -width 560 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Placement Density" true] \
    $png
}
