# Picture of a grade top without its supply nets

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x21.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Hide the grid, so that the signal wires over the banks and in the channel show
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option [list Nets/Power false] \
  -display_option [list Nets/Ground false] $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
