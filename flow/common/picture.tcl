set level $::env(LEVEL)
set out $::env(OUT)
set flow_dir $::env(FLOW_DIR)
set pnr_dir $::env(PNR_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source $flow_dir/common/settings.tcl
source $flow_dir/$level/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach abstract $partition_abstracts {
  read_lef $abstract
}
set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 800}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_def $out/$stage.def

# macros, pins and the density of the placed cells, which keeps the picture
# small where every cell outline would be drawn
set options {}
foreach {control value} {
  {Nets/Power} false
  {Nets/Ground} false
  {Tracks/*} false
  {Instances/Physical/*} false
  {Shape Types/Routing/*} false
  {Misc/Instances/Names} false
  {Misc/Instances/Pins} false
  {Misc/Instances/Blockages} false
  {Instances/StdCells/*} false
  {Heat Maps/Placement Density} true
} {
  lappend options -display_option [list $control $value]
}
save_image -width $image_width {*}$options [file normalize $out/$stage.png]
