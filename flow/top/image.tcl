# Picture of the top: cells and partitions, without supply straps, taps or fill
read_db $::env(INPUT_DB)
if {[info exists ::env(IMAGE_WIDTH)]} {
  set size [list -width $::env(IMAGE_WIDTH)]
} else {
  set size [list -resolution 0.25]
}
save_image {*}$size \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE)
