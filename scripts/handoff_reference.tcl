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

set name "reference [setting REFERENCE_LEVEL] [setting REFERENCE_MODE] [setting REFERENCE_CORNER]"
foreach variable {REFERENCE_LEVEL REFERENCE_MODE REFERENCE_CORNER REFERENCE_DRAFT REFERENCE_NETLIST REFERENCE_SPEF REFERENCE_OUT} {
    if {![info exists env($variable)]} { fail "$variable is not set"; verdict }
}
set level $env(REFERENCE_LEVEL)
set corner $env(REFERENCE_CORNER)
set draft $env(REFERENCE_DRAFT)
set netlist $env(REFERENCE_NETLIST)
set spef $env(REFERENCE_SPEF)
set output $env(REFERENCE_OUT)
set block_libs [expr {[info exists env(REFERENCE_BLOCK_LIBS)] ? $env(REFERENCE_BLOCK_LIBS) : {}}]
set block_lefs [expr {[info exists env(REFERENCE_BLOCK_LEFS)] ? $env(REFERENCE_BLOCK_LEFS) : {}}]

source flow/common/settings.tcl

if {![dict exists $view_libs $corner]} { fail "no libraries for corner $corner"; verdict }
set libs [concat [dict get $view_libs $corner] $block_libs]
foreach file [concat $libs $block_lefs $netlist $spef $draft] {
    if {![file exists $file]} { fail "missing $file"; verdict }
}

# DESIGN
# The abstracts are read too, so that the SRAMs and partitions are known as blocks and stay out of
# the register mean, as they do on the layout database.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $block_lefs { read_lef $lef }
foreach file $libs { read_liberty $file }
read_verilog $netlist
if {[catch {link_design $level} message]} { fail "$level does not link: $message"; verdict }
if {[catch {read_spef $spef} message]} { fail "$spef does not read: $message"; verdict }

# HELPER CALLS
# Every call of a budget procedure is kept with its arguments and its answer. A sourced file may
# define the procedures again, so they are wrapped anew after each source.
set records {}
set sourced {}

proc record_reference {arguments words} {
    set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        fail "at_mean_arrival $arguments gave '$words', with no reference pin: $clock reaches no register through a tree"
        return
    }
    set pin [lindex $words $at+1]
    set label [get_full_name $pin]
    set found [get_pins -quiet $label]
    if {[llength $found] != 1 || [get_full_name $found] ne $label} {
        fail "reference pin $label of $clock is not found again by its name"
    }
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    set mean [::helper_mean_clock_arrival $clock]
    lappend ::records [list reference $arguments $clock $label [format %.6f $arrival] [format %.6f $mean]]
}

proc record_mean {arguments value} {
    lappend ::records [list mean $arguments [format %.6f $value]]
}

proc wrap_helpers {} {
    foreach {command recorder} {at_mean_arrival record_reference mean_clock_arrival record_mean} {
        if {[info procs ::$command] eq ""} continue
        if {[info exists ::wrapper($command)] && [info body ::$command] eq $::wrapper($command)} continue
        if {[info procs ::helper_$command] ne ""} { rename ::helper_$command {} }
        rename ::$command ::helper_$command
        proc ::$command {args} [format {
            set result [::helper_%1$s {*}$args]
            %2$s $args $result
            return $result
        } $command $recorder]
        set ::wrapper($command) [info body ::$command]
    }
}

proc note_source {command operation} {
    set file [lindex $command end]
    if {$file ne $::draft} { lappend ::sourced $file }
}
proc after_source {command code result operation} { wrap_helpers }

# CONSTRAINTS
# Read as sign-off reads them on a layout with its clock tree. Traces, not wrappers, watch the
# sources, because the timer finds an SDC line for its messages by walking the call frames.
set ::clock_tree_built 1
trace add execution ::source enter note_source
trace add execution ::source leave after_source
set status [catch {uplevel #0 [list source $draft]} message]
trace remove execution ::source enter note_source
trace remove execution ::source leave after_source
if {$status} { fail "$draft does not read: $message"; verdict }

set propagated [lsort [lmap clock [all_clocks] { if {![get_property $clock is_propagated]} continue; get_name $clock }]]

# RECORD
set file [open $output.partial w]
puts $file [join [list corner $corner {*}$libs] \t]
puts $file [join [list netlist $netlist] \t]
puts $file [join [list parasitics $spef] \t]
foreach path $sourced { puts $file [join [list sourced $path] \t] }
puts $file [join [list propagated {*}$propagated] \t]
foreach line $records { puts $file [join $line \t] }
close $file
file rename -force $output.partial $output

set references [llength [lsearch -all -index 0 $records reference]]
set means [llength [lsearch -all -index 0 $records mean]]
foreach line $records {
    if {[lindex $line 0] eq "reference"} {
        lassign $line kind arguments clock label arrival mean
        pass "$clock at $corner: -reference_pin $label, arrival $arrival ns against the mean $mean ns"
    }
}
pass "$output: $references references and $means means from [llength $sourced] sourced files, clocks propagated: [join $propagated { }]"
verdict
