source flow/common/settings.tcl
set level $env(IMAGE_LEVEL)
set stage $env(IMAGE_STAGE)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def build/$level/$stage/$stage.def

# The viewer has no window size of its own when offscreen, so the area is given.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set width [expr {[info exists env(IMAGE_WIDTH)] ? $env(IMAGE_WIDTH) : 1600}]
save_image -area $area -width $width [file normalize build/$level/$stage/$stage.png]
