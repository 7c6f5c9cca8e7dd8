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
set sram_cells {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0"] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_clock_gate]} {
        dict lappend gates $master [get_full_name $cell]
    } elseif {$master eq $sram_master} {
        foreach pin $sram_pins { lappend srams [get_pins [get_full_name $cell]/$pin] }
        lappend sram_cells [get_full_name $cell]
    }
}
# Spare flops have their clock pin tied and are no sinks.
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match spare_* [lindex [split [get_full_name $cell] /] end]]} continue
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
set arrival_of {}
set clock_of {}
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
    dict set arrival_of $full_name $arrival
    dict set clock_of $full_name $clock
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

proc insertion {label pins} {
    set total 0.0
    foreach item $pins { set total [expr {$total + [lindex $item 1]}] }
    set values [lmap item $pins { lindex $item 1 }]
    pass [format "%s insertion min %.3f, mean %.3f, max %.3f ns over %d pins" $label \
        [tcl::mathfunc::min {*}$values] [expr {$total / [llength $pins]}] [tcl::mathfunc::max {*}$values] [llength $pins]]
}

proc spread {label pins} {
    global limit
    insertion $label $pins
    set sorted [lsort -real -index 1 $pins]
    lassign [lindex $sorted 0] first_pin first
    lassign [lindex $sorted end] last_pin last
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

# CAPTURE FLOPS
# By SRAM, the flops whose D pin a DOUT pin drives. A DOUT pin that reaches a buffer or logic first
# would leave its capture flop out of the lead check, so it fails.
set flop_of_cell {}
foreach pin $flops { dict set flop_of_cell [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin] }
set captures {}
foreach cell $sram_cells {
    set found {}
    set indirect 0
    foreach dout [get_pins -quiet [concat $cell/A_DOUT* $cell/B_DOUT*]] {
        set loads [lmap load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $dout]] {
            if {[get_property $load direction] ne "input"} continue
            set load
        }]
        set direct 0
        foreach load $loads {
            set load_cell [get_full_name [get_cells -of_objects $load]]
            if {[get_property $load lib_pin_name] eq "D" && [dict exists $flop_of_cell $load_cell]} {
                lappend found [dict get $flop_of_cell $load_cell]
                set direct 1
            }
        }
        if {[llength $loads] && !$direct} { incr indirect }
    }
    dict set captures $cell [lsort -unique $found]
    if {$indirect} { fail "$cell: $indirect DOUT pins drive no flop's D pin directly" }
    if {![llength $found]} { fail "$cell: no flop captures its read data" }
}

# GROUPS
# Every sink falls in exactly one group, and a partition copy's own line sums its two groups.
set queues {u_hf_queue u_hl_queue}
set docks {u_dock0 u_dock1 u_dock2 u_dock3}
set kind {}
foreach pin $flops { dict set kind [get_full_name $pin] flop }
foreach pin $srams { dict set kind [get_full_name $pin] sram }
set queue_captures {}
dict for {cell pins} $captures {
    if {[lindex [split $cell .] 0] in $queues} { foreach pin $pins { dict set queue_captures $pin 1 } }
}
set members {}
foreach sink [dict keys $arrival_of] {
    set instance [lindex [split $sink /] 0]
    set block [lindex [split $instance .] 0]
    set is_sram [expr {[dict get $kind $sink] eq "sram"}]
    if {$instance in $partitions} {
        set group $instance/[expr {$is_sram ? "srams" : "flops"}]
    } elseif {$is_sram} {
        set group top_srams
    } elseif {$block eq "u_axi_regs" || [dict get $clock_of $sink] eq "axi_clk"} {
        set group axi
    } elseif {[dict exists $queue_captures $sink]} {
        set group queue_capture
    } elseif {$block in $queues} {
        set group queue_other
    } elseif {$block in $docks} {
        set group $block
    } elseif {[dict get $kind $sink] eq "flop" && [llength [split $sink /]] == 2} {
        set group top_flops
    } else {
        set group other
    }
    dict lappend members $group [list $sink [dict get $arrival_of $sink]]
}

proc group_line {name items} {
    global clock_of
    set clocks [lsort -unique [lmap item $items { dict get $clock_of [lindex $item 0] }]]
    insertion "[join $clocks +] group $name" $items
}

set named {}
foreach instance $partitions { lappend named $instance/srams $instance/flops }
lappend named {*}$docks queue_capture queue_other axi top_srams top_flops
foreach group $named {
    if {![dict exists $members $group]} {
        fail "group $group holds no sink"
        continue
    }
    if {[string match */srams $group]} {
        set instance [lindex [split $group /] 0]
        set both [dict get $members $group]
        if {[dict exists $members $instance/flops]} { lappend both {*}[dict get $members $instance/flops] }
        group_line $instance $both
    }
    group_line $group [dict get $members $group]
}
if {[dict exists $members other]} {
    group_line other [dict get $members other]
} else {
    pass "no sink falls outside the named groups"
}
set grouped 0
dict for {group items} $members { incr grouped [llength $items] }
set sinks [expr {[llength $flops] + [llength $srams]}]
if {$grouped != $sinks} {
    fail "the groups hold $grouped pins of $sinks sinks"
} else {
    pass "the groups hold all $sinks sinks once, a partition copy by its srams and flops groups"
}

# SRAM CLOCK LEAD
# The lead is a capture flop's arrival less that of a clock pin of its SRAM, taken over every pair.
# The slow corner keeps it within a window, and the others must never let it go negative.
set lead_windows {slow {0.1 0.3} typ {0.0 {}} fast {0.0 {}}}
if {![dict exists $lead_windows $corner]} { stop $name "no lead window for corner $corner" }
lassign [dict get $lead_windows $corner] lead_low lead_high
set window [expr {$lead_high eq "" ? [format ">= %.2f" $lead_low] : [format "%.2f to %.2f" $lead_low $lead_high]}]
foreach cell $sram_cells {
    if {![llength [dict get $captures $cell]]} continue
    set pins {}
    foreach pin [concat [lmap pin $sram_pins { string cat $cell/$pin }] [dict get $captures $cell]] {
        if {![dict exists $arrival_of $pin]} { lappend pins $pin }
    }
    if {[llength $pins]} {
        fail "$cell: no lead, [join $pins {, }] without arrival"
        continue
    }
    set clock_arrivals [lsort -real [lmap pin $sram_pins { dict get $arrival_of $cell/$pin }]]
    set capture_pins [lsort -real -index 1 [lmap pin [dict get $captures $cell] { list $pin [dict get $arrival_of $pin] }]]
    lassign [lindex $capture_pins 0] first_pin first
    lassign [lindex $capture_pins end] last_pin last
    set lead_min [expr {$first - [lindex $clock_arrivals end]}]
    set lead_max [expr {$last - [lindex $clock_arrivals 0]}]
    set text [format "%s lead %s min %.3f, max %.3f ns (limit %s), clock pins at %.3f to %.3f, %d capture flops from %s at %.3f to %s at %.3f" \
        [dict get $clock_of $cell/[lindex $sram_pins 0]] $cell $lead_min $lead_max $window \
        [lindex $clock_arrivals 0] [lindex $clock_arrivals end] [llength $capture_pins] $first_pin $first $last_pin $last]
    if {$lead_min < $lead_low || ($lead_high ne "" && $lead_max > $lead_high)} { fail $text } else { pass $text }
}

verdict $name
