set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# the nets of the change highlighted over the cells of the south-west corner; select needs the gui
set names [lrange [split [string trim [exec cut -d " " -f 1 $::env(NETS)]] "\n"] 1 end]
foreach name $names {
  select -type Net -name $name -highlight 0
}
save_image -width 1000 -area {0 0 80 70} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)
exit
