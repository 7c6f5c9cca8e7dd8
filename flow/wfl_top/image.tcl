source flow/common/settings.tcl
source flow/wfl_top/config.tcl

set stage $::env(WFL_STAGE)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $part_lef
read_def $build_dir/$stage/$stage.def

set options {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Pins} {
  lappend options -display_option [list $control false]
}
set size [expr {[info exists ::env(IMAGE_WIDTH)] ? [list -width $::env(IMAGE_WIDTH)] : [list -resolution 2.0]}]
save_image {*}$size {*}$options $build_dir/$stage/$stage.png
