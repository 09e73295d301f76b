# Layout picture

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# Leave out the supply nets, so that cells and macros show.
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)
puts "Layout picture: $::env(IMAGE)"
