# pdngen packs the cuts between M6 and M7 34 nm apart, and the deck's V6
# spacing rule wants 45 nm, so every grid that joins the two layers spaces them.
proc connect_m6_to_m7 {grid} {
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
}
