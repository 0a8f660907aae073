# Picture of a layout from its DEF (LAYOUT_DEF to LAYOUT_IMAGE)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# View
# The supply grid and the metal below M5 are left out, because at block scale
# they hide the macros, the cells and the pins.
file mkdir [file dirname $::env(LAYOUT_IMAGE)]
save_image -resolution 0.25 \
  -display_option {{Layers/M1} false} \
  -display_option {{Layers/M2} false} \
  -display_option {{Layers/M3} false} \
  -display_option {{Layers/M4} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/*} false} \
  $::env(LAYOUT_IMAGE)
