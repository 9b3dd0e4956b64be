# Picture of the placed top: cells and partitions, without supply straps or taps
read_db $::env(INPUT_DB)
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE)
