# Environment: DEF, LEFS (technology first), PICTURE.
foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)

# register files, keep-out and the routed clock nets; signal and supply wiring would hide them
save_image -width 640 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $env(PICTURE)
