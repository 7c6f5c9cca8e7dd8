set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc pass {text} { puts "ok   $text" }
proc verdict {} {
    puts "lib $::corner: [expr {$::failures ? "FAIL" : "PASS"}]"
    exit [expr {$::failures ? 1 : 0}]
}

set corner [expr {[info exists env(LIB_CORNER)] ? $env(LIB_CORNER) : "?"}]
foreach name {LIB_FILE LIB_CORNER LEF_FILE} {
    if {![info exists env($name)]} { fail "$name is not set"; verdict }
}
set lib $env(LIB_FILE)
set lef $env(LEF_FILE)
foreach file [list $lib $lef] {
    if {![file exists $file]} { fail "missing $file"; verdict }
}

source flow/common/settings.tcl
set design wfl_part

# PINS OF THE ABSTRACT
read_lef $tech_lef
if {[catch {read_lef $lef} message]} { fail "$lef does not read: $message"; verdict }
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { fail "$lef has no macro $design"; verdict }
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}

# LIBRARY
if {[catch {read_liberty $lib} message]} { fail "$lib does not read: $message"; verdict }
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} { fail "$lib holds [llength $cells] cells named $design"; verdict }
# Only this library is read, so the cell is its own.
set library [lmap item [get_libs *] { get_name $item }]
if {$library eq "${design}_$corner"} { pass "$lib: library $library, cell $design" } else { fail "$lib: library $library, not ${design}_$corner" }

# Bus pins are left out, since only some timers list a bus beside its bits.
set lib_pins {}
foreach pin [get_lib_pins -of_objects $cells] { dict set lib_pins [get_name $pin] [get_property $pin direction] }
set buses [lsort -unique [lmap name [dict keys $lib_pins] { if {![regexp {^(.*)\[\d+\]$} $name -> bus]} continue; set bus }]]
set bits [dict filter $lib_pins script {name direction} { expr {$name ni $buses} }]

set missing [lmap name [dict keys $lef_pins] { if {[dict exists $bits $name]} continue; set name }]
set extra [lmap name [dict keys $bits] { if {[dict exists $lef_pins $name]} continue; set name }]
set turned [lmap {name direction} $bits {
    if {![dict exists $lef_pins $name] || [dict get $lef_pins $name] eq $direction} continue
    string cat $name " " $direction
}]
if {[llength $missing] || [llength $extra] || [llength $turned]} {
    fail "pins against $lef: [llength $missing] missing ([join [lrange $missing 0 4] {, }]), [llength $extra] extra ([join [lrange $extra 0 4] {, }]), [llength $turned] of another direction ([join [lrange $turned 0 4] {, }])"
} else {
    pass "[dict size $bits] pins, the abstract's signal pins with their directions"
}

# ARCS
set clock_pin [get_lib_pins -quiet */$design/clk]
if {[llength $clock_pin] == 1 && [get_property $clock_pin is_register_clock]} { pass "clk is the clock pin" } else { fail "clk is no clock pin" }
set arcs 0
foreach arc_set [[lindex $cells 0] timing_arc_sets] { incr arcs }
if {$arcs > 0} { pass "$arcs timing arc sets" } else { fail "no timing arc" }

verdict
