set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc pass {text} { puts "ok   $text" }
proc verdict {} {
    puts "lef: [expr {$::failures ? "FAIL" : "PASS"}]"
    exit [expr {$::failures ? 1 : 0}]
}

foreach name {LEF_FILE LEF_OUTLINE LEF_PINS} {
    if {![info exists env($name)]} { fail "$name is not set"; verdict }
}
set lef $env(LEF_FILE)
lassign $env(LEF_OUTLINE) width height
set pin_table $env(LEF_PINS)
if {![file exists $lef]} { fail "missing $lef"; verdict }

source flow/common/settings.tcl

# PIN EDGE
# As the floorplan chapter of the specification places them.
set design wfl_part
set signal_pins 294
set pin_layer Metal3
set track 0.42
set first_pin scan_en
set last_pin {log_data[0]}
set supply_layer TopMetal1

read_lef $tech_lef
if {[catch {read_lef $lef} message]} { fail "$lef does not read: $message"; verdict }
set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} { fail "$lef has no macro $design"; verdict }
set dbu [[$db getTech] getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# SIZE
set text [format "%s is %s, %.3f x %.3f um, outline %.3f x %.3f um" $design [$master getType] \
    [microns [$master getWidth]] [microns [$master getHeight]] $width $height]
if {[$master getType] eq "BLOCK" && [$master getWidth] == round($width * $dbu) && [$master getHeight] == round($height * $dbu)} {
    pass $text
} else {
    fail $text
}

# PINS
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    if {![llength $boxes]} {
        fail "pin [$mterm getName] has no shape"
        continue
    }
    set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
        if {$layers ne $supply_layer} { fail "supply pin [$mterm getName] on [join $layers {, }], not $supply_layer alone" }
        continue
    }
    set box [lindex $boxes 0]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[llength $boxes] != 1 || $layers ne $pin_layer || [$box xMin] != 0} {
        fail "pin [$mterm getName]: [llength $boxes] shapes on [join $layers {, }], west side at [microns [$box xMin]] um"
    }
    if {$centre % round($track * $dbu)} { fail "pin [$mterm getName] centred at [microns $centre] um, off the $track um tracks" }
    lappend pins [list [$mterm getName] [string tolower [$mterm getIoType]] $layers [microns $centre]]
}
if {[lsort $supplies] eq {VDD VSS}} { pass "supply pins VDD and VSS on $supply_layer" } else { fail "supply pins [join $supplies {, }]" }

set order [lsort -real -decreasing -index 3 $pins]
set text "[llength $pins] signal pins on $pin_layer at the west edge, [lindex $order 0 0] to [lindex $order end 0] from north to south"
if {[llength $pins] == $signal_pins && [lindex $order 0 0] eq $first_pin && [lindex $order end 0] eq $last_pin} {
    pass $text
} else {
    fail "$text, the plan has $signal_pins from $first_pin to $last_pin"
}

# PIN TABLE
set file [open $pin_table w]
puts $file "pin\tdirection\tlayer\ty_um"
foreach pin $order { puts $file [join [lreplace $pin 3 3 [format %.2f [lindex $pin 3]]] \t] }
close $file
pass "pin order in $pin_table"

verdict
