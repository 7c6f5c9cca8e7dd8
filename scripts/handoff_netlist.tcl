foreach name {NETLIST_DEF NETLIST_OUT} {
    if {![info exists env($name)]} { puts "FAIL $name is not set"; puts "netlist: FAIL"; exit 1 }
}
set def_file $env(NETLIST_DEF)
set output $env(NETLIST_OUT)
set block_lefs [expr {[info exists env(NETLIST_BLOCK_LEFS)] ? $env(NETLIST_BLOCK_LEFS) : {}}]
set name "netlist [file tail $output]"

source flow/common/settings.tcl

foreach file [concat $def_file $block_lefs] {
    if {![file exists $file]} { puts "FAIL missing $file"; puts "$name: FAIL"; exit 1 }
}

# DATABASE
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $block_lefs { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]

# NETLIST
# Every instance of the DEF is written, fill, decap and antenna cells included.
file delete -force $output
write_verilog $output
if {![file exists $output] || [file size $output] == 0} { puts "FAIL $output was not written"; puts "$name: FAIL"; exit 1 }

set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(fill|decap|antenna)} $master -> kind]} { dict incr physical $kind }
}
puts "ok   $output: [llength [$block getInsts]] instances of $def_file, physical cells [join [lmap {kind count} $physical { string cat $kind " " $count }] {, }]"
puts "$name: PASS"
