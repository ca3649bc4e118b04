# M5 to M8 stacks at least width on M6 and M7, in the top's own rows and onto
# the slices' supply pins
foreach grid {core slices} {
  add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch $upper_cut_pitch \
    -min_width_layers {M6 M7}
}
