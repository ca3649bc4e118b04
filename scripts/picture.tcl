foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# cells, macros and regions; no wires or rows
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option [list Misc/Regions $::env(IMAGE_REGIONS)] \
  $::env(IMAGE)
