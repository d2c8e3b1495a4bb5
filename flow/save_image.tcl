set platform $env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_256x256 fakeram_256x64} {
  read_lef $platform/$master.lef
}
read_def $env(IMAGE_DEF)

# Microns per pixel
set resolution 0.25
if {[info exists env(IMAGE_RESOLUTION)]} {
  set resolution $env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution $env(IMAGE_FILE)
