# layout and estimated congestion of a slice DEF, as PNG files
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram_256x64.lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the supply rails of every row would hide the cells
set plain [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -width 800 {*}$plain $::env(PICTURE_OUT)_layout.png

# RUDY: wire demand estimated from the placed pins, before any routing
save_image -width 800 {*}$plain -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $::env(PICTURE_OUT)_congestion.png
