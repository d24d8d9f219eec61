read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# cells and macros without the supply straps, then the wire demand estimate
set image $::env(STAGE_IMAGE)
set views [list \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Tracks/*" visible false} \
  {gui::set_display_controls "Misc/Instances/*" visible false} \
  {gui::set_display_controls "Misc/Scale bar" visible true} \
  {gui::fit} \
  "save_image -width 1600 $image" \
  {gui::set_display_controls "Nets/*" visible false} \
  {gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true} \
  "save_image -width 1600 [file rootname $image]_rudy.png"]
gui::show [join $views "; "] false
