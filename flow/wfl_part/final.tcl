source flow/common/settings.tcl
source flow/wfl_part/config.tcl
source flow/wfl_part/report.tcl

set ::clock_tree_built 1
load_stage $design route $sdc_func
set_propagated_clock [all_clocks]

# CHECKS
check_placement -verbose
if {[check_antennas] > 0} { error "final: antenna violations" }
set drc_report [stage_dir $design final]/drc.rpt
hook_route_check $drc_report
if {[file size $drc_report] > 0} { error "final: router violations, see $drc_report" }

# DATABASE AND NETLIST
save_stage $design final
write_verilog -remove_cells $fill_masters [stage_dir $design final]/final.v

# ABSTRACT
# Metal1 to Metal5 are closed over the whole partition. TopMetal1 keeps only the supply straps, which are
# the partition's supply pins, so that the top can cross between them.
set view_dir [stage_dir $design views]
set lef $view_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set text [read $file]
close $file
set obs [string first "\n  OBS\n" $text]
set closed [string range $text $obs end]
regsub {\n\s*LAYER TopMetal1 ;(\n\s*RECT [^\n]*;)+} $closed {} closed
set text [string range $text 0 $obs-1]$closed
set file [open $lef w]
puts -nonewline $file $text
close $file

# VIEW CONSTRAINTS
# The timing views are written from the functional constraints without the ports' driving cell, which
# the model would otherwise count into every arc. The top drives the pins with its own cells.
proc inline_constraints {path} {
    set file [open $path]
    set lines {}
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_driving_cell\s} $line]} continue
        if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
            lappend lines {*}[inline_constraints $inner]
            continue
        }
        lappend lines $line
    }
    close $file
    return $lines
}
set file [open $view_dir/$design.sdc w]
puts $file [join [inline_constraints $sdc_func] \n]
close $file

# REPORTS
# Timed on sign-off's parasitics at each corner, from the DEF just written.
set final_dir [stage_dir $design final]
hook_corner_parasitics $design $final_dir/final.def [dict keys $corner_libs] $final_dir
report_stage $design final
report_clock_arrivals $sram_master
