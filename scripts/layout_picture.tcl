set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# WHOLE BLOCK
save_image -resolution 0.3 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_DIR)/fru_layout.png

# FILE AND ADDER REGION
set block [ord::get_db_block]
set region [$block findRegion file_region]
set box [lindex [$region getBoundaries] 0]
set dbu [$block getDbUnitsPerMicron]
set margin 4.0
set area [list [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
               [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]]
save_image -area $area -resolution 0.08 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_DIR)/fru_file_region.png
