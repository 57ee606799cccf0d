# Environment: DEF, LEFS (technology first), PICTURE.
foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)

# register files, keep-out and the M7 signal wires; the lower layers would make the file too large
save_image -width 560 \
  -display_option {Layers/* false} \
  -display_option {Layers/M7 true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $env(PICTURE)
