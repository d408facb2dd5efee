# Picture of the placed tile: cells, M4 to M6 straps and pins, without the rails
read_db $::env(INPUT_ODB)
save_image -width 520 \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/M3 false} \
    $::env(IMAGE)
