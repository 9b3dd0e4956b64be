# Picture of the routed block, without the supply straps and fill
read_db $::env(INPUT_DB)
save_image -width 600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE)
