set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc pass {text} { puts "ok   $text" }
proc verdict {} {
    puts "$::name: [expr {$::failures ? "FAIL" : "PASS"}]"
    exit [expr {$::failures ? 1 : 0}]
}

set name "spef [expr {[info exists env(SPEF_LEVEL)] ? $env(SPEF_LEVEL) : "?"}] [expr {[info exists env(SPEF_CORNER)] ? $env(SPEF_CORNER) : "?"}]"
foreach variable {SPEF_LEVEL SPEF_CORNER SPEF_FILE SPEF_NETLIST} {
    if {![info exists env($variable)]} { fail "$variable is not set"; verdict }
}
set level $env(SPEF_LEVEL)
set corner $env(SPEF_CORNER)
set spef $env(SPEF_FILE)
set netlist $env(SPEF_NETLIST)
set block_libs [expr {[info exists env(SPEF_BLOCK_LIBS)] ? $env(SPEF_BLOCK_LIBS) : {}}]
set block_lefs [expr {[info exists env(SPEF_BLOCK_LEFS)] ? $env(SPEF_BLOCK_LEFS) : {}}]
set sdc [expr {[info exists env(SPEF_SDC)] ? $env(SPEF_SDC) : ""}]

source flow/common/settings.tcl

if {![dict exists $view_libs $corner]} { fail "no libraries for corner $corner"; verdict }
foreach file [concat [dict get $view_libs $corner] $block_libs $block_lefs $netlist $spef $sdc] {
    if {![file exists $file]} { fail "missing $file"; verdict }
}

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $block_lefs { read_lef $lef }
foreach file [concat [dict get $view_libs $corner] $block_libs] { read_liberty $file }
read_verilog $netlist
if {[catch {link_design $level} message]} { fail "$level does not link: $message"; verdict }

# PARASITICS
set file [open $spef]
set head [read $file 4096]
close $file
if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $head -> design] || $design ne $level} {
    fail "$spef names design [expr {[info exists design] ? $design : "none"}], not $level"
}
if {[catch {read_spef $spef} message]} { fail "$spef does not read: $message"; verdict }

# A driver of a net with loads must be annotated whole. Only drivers of unloaded nets (unread
# inputs, unused SRAM outputs) may lack parasitics.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> count] || ![regexp {Found (\d+) partially unannotated} $text -> partial]} {
    fail "report_parasitic_annotation gave no counts"
    verdict
}
set names [lsort -unique [lmap line [split $text \n] { if {![regexp {^\s+(\S+)\s*$} $line -> driver]} continue; set driver }]]
if {[llength $names] != $count} { fail "report_parasitic_annotation counts $count unannotated drivers and lists [llength $names]" }
set loaded {}
foreach driver $names {
    set pattern [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $driver]]
    set object [get_pins -quiet $pattern]
    set own 1
    if {![llength $object]} {
        set object [get_ports -quiet $pattern]
        set own 0
    }
    if {![llength $object]} {
        fail "no driver $driver, which report_parasitic_annotation names"
        continue
    }
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $object]]] > $own} { lappend loaded $driver }
}
if {[llength $loaded] || $partial} {
    fail "$spef: [llength $loaded] loaded drivers without parasitics and $partial with part of them: [join [lrange $loaded 0 9] { }]"
} else {
    pass "$spef: every loaded driver of $netlist annotated, $count drivers of unloaded nets without parasitics"
}

# CONSTRAINTS
# Every lookup by name that finds nothing is kept while the constraints are read.
if {$sdc ne ""} {
    set unmatched {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks} {
        rename $command ::watched_$command
        proc $command {args} [format {
            set found [::watched_%1$s {*}$args]
            if {![llength $found] && "-of_objects" ni $args && "-quiet" ni $args} { lappend ::unmatched "%1$s $args" }
            return $found
        } $command]
    }
    set ::clock_tree_built 1
    set status [catch {read_sdc $sdc} message]
    if {$status} {
        fail "$sdc does not read: $message"
    } elseif {[llength $unmatched]} {
        foreach lookup [lsort -unique $unmatched] { fail "$sdc: $lookup matches nothing" }
    } elseif {![llength [all_clocks]]} {
        fail "$sdc defines no clock"
    } else {
        pass "$sdc: [llength [all_clocks]] clocks, every name matches"
    }
}

verdict
