source flow/common/settings.tcl
source flow/wfl_part/config.tcl

load_stage $design floorplan $sdc_func

# PIN ORDER
# Pins run from north to south in the order of the list, centred on the logic band, one pin every few
# tracks. A centre on a multiple of the pitch from the die's south edge stays on a track when the
# partition is mirrored, since the height is a multiple of it too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set track_pitch 0.42
set pitch [expr {$pin_pitch_tracks * $track_pitch}]

set ordered {}
foreach pattern $pin_order {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set names [lsort -dictionary [lmap bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match $glob $name]} continue
        set name
    }]]
    if {![llength $names]} { error "pins: $pattern matches no port" }
    # Buses run from their high bit down to bit 0.
    lappend ordered {*}[lreverse $names]
}
set ports [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name
}]
foreach name $ports {
    if {$name ni $ordered} { error "pins: $name is in no group of the pin order" }
}
if {[llength $ordered] != [llength [lsort -unique $ordered]]} { error "pins: a port is named twice" }

# LOGIC BAND
set band_low 0
set band_high $die_height
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set low [expr {[$box yMin] / double($dbu)}]
    set high [expr {[$box yMax] / double($dbu)}]
    if {$high < $die_height / 2} { set band_low [expr {max($band_low, $high + $macro_halo_y)}] }
    if {$low > $die_height / 2} { set band_high [expr {min($band_high, $low - $macro_halo_y)}] }
}
set span [expr {([llength $ordered] - 1) * $pitch}]
if {$span > $band_high - $band_low} { error "pins: [llength $ordered] pins need $span um, the band has [expr {$band_high - $band_low}]" }

# PLACEMENT
set top [expr {round((($band_low + $band_high + $span) / 2) / $track_pitch) * $track_pitch}]
set x [expr {$pin_edge eq "west" ? [lindex $pin_size 0] / 2 : $die_width - [lindex $pin_size 0] / 2}]
set index 0
foreach name $ordered {
    set y [expr {$top - $index * $pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
    incr index
}
puts "pins: [llength $ordered] pins on the $pin_edge edge from [format %.2f $top] down to [format %.2f [expr {$top - $span}]]"

save_stage $design pins
