foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The M8 and M9 arrays cover two thirds of the die, so they are left out.
set hidden {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V7 Layers/V8 Layers/M7 Layers/V6}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(IMAGE_PNG)
