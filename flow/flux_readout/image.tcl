# Layout picture

# Read the layout as DEF
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw cells, macros and pins without the supply grid
# The grid's straps cover most of the die and would hide the cells.
set options {}
foreach control {
  {Nets/Power false} {Nets/Ground false}
  {Tracks/Pref false} {Tracks/Non\ Pref false}
} {
  lappend options -display_option $control
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
