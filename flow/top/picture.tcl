# layout and estimated congestion of a top DEF, as PNG files
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the supply straps and rails would hide the cells, and cells this small
# are drawn only in the detailed view
set plain [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true}]
save_image -width 1600 {*}$plain $::env(PICTURE_OUT)_layout.png

# RUDY: wire demand estimated from the placed pins, before any routing
save_image -width 1600 {*}$plain -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $::env(PICTURE_OUT)_congestion.png
