foreach name {LEVEL CORNER} {
    if {![info exists env($name)]} { puts "FAIL spef: $name is not set"; exit 1 }
}
set level $env(LEVEL)
set corner $env(CORNER)
set part_views [expr {[info exists env(WFL_PART_VIEWS)] ? $env(WFL_PART_VIEWS) : "build/wfl_part/views"}]
set output [expr {[info exists env(SPEF_OUT)] ? $env(SPEF_OUT) : "build/$level/spef/${level}_$corner.spef"}]
set estimate [expr {[info exists env(SPEF_ESTIMATE)] && $env(SPEF_ESTIMATE)}]

source flow/common/settings.tcl

proc fail {text} {
    puts "FAIL $text"
    puts "spef $::level $::corner: FAIL"
    exit 1
}

# CORNERS
# Sign-off's factors from the settings are applied through adjust_rc. What still differs is rounding:
# sign-off scales the printed nominal values through the SPEF's capacitance unit, and this file holds
# scaled values rounded to the writer's six digits.
if {![dict exists $capacitance_scale $corner]} { fail "spef: no capacitance scale for corner $corner" }
set scale [dict get $capacitance_scale $corner]

set block_lefs {}
if {$level eq "wfl_top"} { lappend block_lefs $part_views/wfl_part.lef }

file mkdir [file dirname $output]
set partial $output.partial
file delete -force $partial

if {!$estimate} {
    # EXTRACTION
    set def [expr {[info exists env(SPEF_DEF)] ? $env(SPEF_DEF) : "build/$level/final/final.def"}]
    foreach file [concat $def $block_lefs $rcx_rules] {
        if {![file exists $file]} { fail "spef: missing $file" }
    }
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    foreach lef $block_lefs { read_lef $lef }
    read_def $def

    # Via resistance comes from the technology LEF, as in sign-off; the rules file holds none.
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT" && [$layer getResistance] <= 0} {
            fail "spef: via layer [$layer getName] has no resistance in $tech_lef"
        }
    }

    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rcx_rules
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $partial
    set source "extracted from $def"
} else {
    # ESTIMATE FROM THE GLOBAL ROUTE
    # A level that is not routed yet has no wires to extract. Its database is the router's own, so
    # this branch runs in the router, and the estimate is nominal at every corner.
    set database $env(SPEF_DB)
    foreach file [concat $database $block_lefs] {
        if {![file exists $file]} { fail "spef: missing $file" }
    }
    foreach file [dict get $view_libs $corner] { read_liberty $file }
    if {$level eq "wfl_top"} { read_liberty $part_views/wfl_part_$corner.lib }
    read_db $database
    source $platform_dir/setRC.tcl
    estimate_parasitics -global_routing -spef_file $partial
    if {[info exists env(SPEF_NETLIST)]} {
        write_verilog -remove_cells [get_lib_cells -quiet sg13g2_fill_*] $env(SPEF_NETLIST)
    }
    set scale 1.0
    set source "estimated from the global route of $database"
}

# CHECK OF THE FILE
if {![file exists $partial]} { fail "spef: $partial was not written" }
set file [open $partial]
set text [read $file]
close $file
set nets [regexp -all -line {^\*D_NET } $text]
set resistors [regexp -all -line {^\*RES$} $text]
if {$nets == 0 || $resistors == 0} { fail "spef: $partial holds $nets nets and $resistors resistor sections" }
if {![regexp -line {^\*C_UNIT 1 PF$} $text]} { fail "spef: $partial has a capacitance unit other than 1 PF" }
file rename -force $partial $output

puts [format "ok   %s %s: %d nets, capacitance x%.2f, %s" $level $corner $nets $scale $source]
puts "ok   written $output"
puts "spef $level $corner: PASS"
