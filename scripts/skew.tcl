set flat_procs_only 1
source scripts/flat_timing.tcl

if {![info exists env(FLAT_CORNER)]} { stop skew "FLAT_CORNER is not set" }
set corner $env(FLAT_CORNER)
set mode [setting FLAT_MODE func]
set name "skew $mode $corner"
set out_dir [setting FLAT_OUT build/timing/skew]
set limit 0.7                             ;# ns, every flop and SRAM clock pin of both levels
file mkdir $out_dir
open_flat $name $mode $corner

# SINKS
# Every flop clock pin and the two clock pins of every SRAM. Clock gates are no sinks and are only
# counted. A pin's arrival is midway between early and late, so that the derates of the constraints
# cancel and the figure is the tree's own.
set sram_pins {A_CLK B_CLK}
set gates {}
set flops {}
set srams {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0"] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_clock_gate]} {
        dict lappend gates $master [get_full_name $cell]
    } elseif {$master eq $sram_master} {
        foreach pin $sram_pins { lappend srams [get_pins [get_full_name $cell]/$pin] }
    }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ne $sram_master && ![get_property $cell is_clock_gate]} { lappend flops $pin }
}
if {![llength $flops] || ![llength $srams]} { stop $name "found [llength $flops] flop and [llength $srams] SRAM clock pins" }
set gate_count 0
set gate_file $out_dir/${mode}_${corner}_gates.txt
set file [open $gate_file w]
dict for {master cells} $gates {
    incr gate_count [llength $cells]
    puts $file [join [lsort $cells] \n]
}
close $file
pass "excluded $gate_count clock gates ([join [lmap {master cells} $gates { format "%d %s" [llength $cells] $master }] {, }]), listed in $gate_file"
pass "[llength $flops] flop clock pins, [llength $srams] SRAM clock pins ([llength $sram_pins] on each of [expr {[llength $srams] / [llength $sram_pins]}] SRAMs)"

# ARRIVALS
# By clock and level. The partitions' figures also count from each copy's clock pin, where the
# top's tree hands over, so that a partition's own spread shows apart from the top's.
set entry {}
foreach instance $partitions {
    set loads [lmap pin [port_loads [get_pins $instance/clk]] {
        if {[string match sg13g2_antenna* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set pin
    }]
    if {![llength $loads]} { stop $name "$instance/clk reaches no cell inside the copy" }
    dict set entry $instance [lindex $loads 0]
}
set unclocked {}
set arrivals {}
foreach pin [concat $flops $srams] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
        continue
    }
    set clock [get_name $clocks]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        lappend unclocked "[get_full_name $pin] (no rising arrival)"
        continue
    }
    set full_name [get_full_name $pin]
    set arrival [expr {($early + $late) / 2}]
    set instance [lindex [split $full_name /] 0]
    set level [expr {[dict exists $entry $instance] ? "partitions" : "top"}]
    dict lappend arrivals [list $clock $level] [list $full_name $arrival]
    dict lappend arrivals [list $clock all] [list $full_name $arrival]
    if {$level eq "partitions"} {
        set handover [dict get $entry $instance]
        set start [expr {([get_property $handover arrival_max_rise] + [get_property $handover arrival_min_rise]) / 2}]
        dict lappend arrivals [list $clock inside] [list $full_name [expr {$arrival - $start}]]
    }
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] clock pins without one clock: [join [lrange $unclocked 0 9] {, }][expr {[llength $unclocked] > 10 ? " ..." : ""}]"
}

proc spread {label pins} {
    global limit
    set sorted [lsort -real -index 1 $pins]
    lassign [lindex $sorted 0] first_pin first
    lassign [lindex $sorted end] last_pin last
    set total 0.0
    foreach item $pins { set total [expr {$total + [lindex $item 1]}] }
    pass [format "%s insertion min %.3f, mean %.3f, max %.3f ns over %d pins" $label $first \
        [expr {$total / [llength $pins]}] $last [llength $pins]]
    set text [format "%s spread %.3f ns (limit %.2f) from %s at %.3f to %s at %.3f" $label \
        [expr {$last - $first}] $limit $first_pin $first $last_pin $last]
    if {$last - $first > $limit} { fail $text } else { pass $text }
}

# SPREAD
set clocks [lsort -unique [lmap key [dict keys $arrivals] { lindex $key 0 }]]
foreach clock $clocks {
    foreach {level label} {top "top" partitions "partitions" inside "partitions from their clock pins" all "both levels"} {
        if {[dict exists $arrivals [list $clock $level]]} { spread "$clock $label" [dict get $arrivals [list $clock $level]] }
    }
}

# The two clocks are timed as one synchronous pair, so their trees must also agree.
if {[llength $clocks] > 1} {
    spread "[join $clocks { and }] together" [concat {*}[lmap clock $clocks { dict get $arrivals [list $clock all] }]]
}

verdict $name
