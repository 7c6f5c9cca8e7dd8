package require json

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
proc setting {variable} { expr {[info exists ::env($variable)] ? $::env($variable) : "?"} }

set name "timing [setting TIMING_LEVEL] [setting TIMING_MODE] [setting TIMING_CORNER]"
foreach variable {TIMING_LEVEL TIMING_MODE TIMING_CORNER TIMING_SDC TIMING_NETLIST TIMING_SPEF TIMING_REPORT
        TIMING_REPORT_NAME TIMING_SIGNED TIMING_TOLERANCE} {
    if {![info exists env($variable)]} { fail "$variable is not set"; verdict }
}
set level $env(TIMING_LEVEL)
set mode $env(TIMING_MODE)
set corner $env(TIMING_CORNER)
set sdc $env(TIMING_SDC)
set netlist $env(TIMING_NETLIST)
set spef $env(TIMING_SPEF)
set report $env(TIMING_REPORT)
set tolerance $env(TIMING_TOLERANCE)
set block_libs [expr {[info exists env(TIMING_BLOCK_LIBS)] ? $env(TIMING_BLOCK_LIBS) : {}}]
set block_lefs [expr {[info exists env(TIMING_BLOCK_LEFS)] ? $env(TIMING_BLOCK_LEFS) : {}}]

source flow/common/settings.tcl

if {![dict exists $view_libs $corner]} { fail "no libraries for corner $corner"; verdict }
set libs [concat [dict get $view_libs $corner] $block_libs]
foreach file [concat $libs $block_lefs $netlist $spef $sdc $report] {
    if {![file exists $file]} { fail "missing $file"; verdict }
}

# SIGN-OFF FIGURES
# The report must be the named run's, made from the same layout, partition views and constraints,
# and hold both figures of this mode and corner.
set file [open $report]
set status [catch {::json::json2dict [read $file]} signed]
close $file
if {$status} { fail "$report does not read as JSON: $signed"; verdict }
foreach key {name figures inputs} {
    if {![dict exists $signed $key]} { fail "$report has no $key"; verdict }
}
if {[dict get $signed name] ne $env(TIMING_REPORT_NAME)} {
    fail "$report is the report of [dict get $signed name], not $env(TIMING_REPORT_NAME)"
}
set hashes [dict values [dict get $signed inputs]]
foreach {hash path} $env(TIMING_SIGNED) {
    if {$hash ni $hashes} { fail "$report was not signed off on $path (sha256 [string range $hash 0 11]), it lists another or none" }
}
set figures {}
foreach side {setup hold} {
    set keys [lsearch -all -inline -regexp [dict keys [dict get $signed figures]] "^${side}_slack_${mode}_${corner}_.+_ns\$"]
    if {[llength $keys] != 1} {
        fail "$report holds [llength $keys] figures ${side}_slack_${mode}_${corner}_*_ns, not one"
        continue
    }
    dict set figures $side [lindex $keys 0]
}
if {[dict size $figures] != 2} { verdict }

# SOURCES IN THE TEXT
# Only the file itself may be read: no line sources, includes or loads another.
set before $failures
set file [open $sdc]
set text [read $file]
close $file
set number 0
foreach line [split $text \n] {
    incr number
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {(^\s*|[\[;\{]\s*)(source|read_sdc|include|include_file|load|package)\s} $line] || [string match */opt/signoff* $line]} {
        fail "$sdc line $number reads another file: [string trim $line]"
    }
}

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $block_lefs { read_lef $lef }
foreach file $libs { read_liberty $file }
read_verilog $netlist
if {[catch {link_design $level} message]} { fail "$level does not link: $message"; verdict }
if {[catch {read_spef $spef} message]} { fail "$spef does not read: $message"; verdict }

# CONSTRAINTS
# Read alone, with no sign-off procedure defined and nothing set beforehand. Every message that the
# timer gives while it reads them fails, and so does every file read on the way. The reads are watched
# by traces, because a wrapper's call frame breaks the timer's search for the SDC line of a message.
set sourced {}
proc note_source {command operation} { lappend ::sourced [lindex $command end] }
proc note_include {command operation} {
    set file [lindex $command 1]
    if {[file normalize $file] ne [file normalize $::sdc]} { lappend ::sourced $file }
}
trace add execution ::source enter note_source
trace add execution ::sta::include_file enter note_include
with_output_to_variable messages { set ::status [catch {read_sdc $::sdc} ::message] }
trace remove execution ::source enter note_source
trace remove execution ::sta::include_file enter note_include
puts -nonewline $messages
if {$status} { fail "$sdc does not read: $message" }
foreach line [split $messages \n] {
    if {[regexp {^\s*\[?(WARNING|ERROR)|^\s*(Warning|Error):} $line]} { fail "$sdc: the timer says: [string trim $line]" }
}
foreach file $sourced { fail "$sdc sources $file" }
foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands ::$command] ne ""} { fail "$sdc defines the sign-off procedure $command" }
}
if {[namespace exists ::clock_arrival]} { fail "$sdc defines the sign-off namespace clock_arrival" }
set ideal [lmap clock [all_clocks] { if {[get_property $clock is_propagated] || [get_property $clock is_virtual]} continue; get_name $clock }]
if {![llength [all_clocks]]} {
    fail "$sdc defines no clock"
} elseif {[llength $ideal]} {
    fail "$sdc leaves [join $ideal { and }] ideal, on a layout with its clock tree"
} elseif {$failures == $before} {
    pass "$sdc read alone: [llength [all_clocks]] propagated clocks, no message, nothing sourced"
}

# SLACK
# Sign-off's analysis: on-chip variation with recovery, removal and clock-gating checks.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
foreach {side path} {setup max hold min} {
    set key [dict get $figures $side]
    set expected [dict get $signed figures $key]
    set found [worst_slack -$path]
    set apart [expr {abs($found - $expected)}]
    set text [format "%s %s %s: %.6f ns read back, %.6f ns signed off (%s), %.1f ps apart, at most %.1f ps" \
        $side $mode $corner $found $expected $key [expr {$apart * 1000}] [expr {$tolerance * 1000}]]
    if {$apart <= $tolerance} { pass $text } else { fail $text }
}

verdict
