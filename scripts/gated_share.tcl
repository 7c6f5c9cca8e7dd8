set share_limit 92.0
set partitions {u_part0 u_part1 u_part2 u_part3}

set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc finish {} {
    global failures
    if {$failures} {
        puts "gated-share: FAIL"
        exit 1
    }
    puts "gated-share: PASS"
    exit 0
}

# INPUTS
foreach name {POWER_TOP_NETLIST POWER_PART_NETLIST} {
    if {![info exists env($name)]} { fail "$name is not set"; finish }
    if {![file exists $env($name)]} { fail "missing $env($name)"; finish }
}

source flow/common/settings.tcl
source flow/common/spares.tcl

# DESIGN
# The partition is linked as a module, so every instance of it is counted. The linker names the
# copies of the module after their instance (wfl_part_u_part1).
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach library [dict get $view_libs typ] { read_liberty $library }
read_verilog $env(POWER_PART_NETLIST)
read_verilog $env(POWER_TOP_NETLIST)
link_design -hier wfl_top

foreach partition $partitions {
    set cell [get_cells -quiet $partition]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ni [list wfl_part wfl_part_$partition]} {
        fail "$partition is not an instance of wfl_part"
    }
}
if {$failures} finish

# CLOCK GATES
# Any cell that its Liberty declares an integrated clock gate, not only the one the RTL instantiates.
set clock_gates {}
set file [open [lindex [dict get $view_libs typ] 0]]
set text [read $file]
close $file
set cell ""
foreach {match name attribute} [regexp -all -inline {\ycell\s*\(\s*"?(\w+)"?\s*\)|(clock_gating_integrated_cell)} $text] {
    if {$name ne ""} {
        set cell $name
    } elseif {$cell ne ""} {
        lappend clock_gates $cell
    }
}
if {$clock_gate_master ni $clock_gates} { fail "$clock_gate_master is no clock gate in the Liberty"; finish }
puts "gated: clock gate cells [lsort -unique $clock_gates]"

# CLOCK SOURCE
# Walks back from a clock pin through buffers and inverters to the first other driver. The answer is
# kept for each net, because a leaf net of the tree feeds many flops.
set sources {}
proc clock_source {pin} {
    global clock_gates sources
    set net [get_nets -quiet -of_objects $pin]
    set path {}
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq ""} { set answer "other unconnected"; break }
        set key [get_full_name $net]
        if {[dict exists $sources $key]} { set answer [dict get $sources $key]; break }
        lappend path $key
        set drivers [sta::net_driver_pins $net]
        if {[llength $drivers] != 1} { set answer "other [llength $drivers] drivers on $key"; break }
        set driver [lindex $drivers 0]
        if {[sta::Pin_is_top_level_port $driver]} { set answer "port [get_full_name $driver]"; break }
        set cell [get_cells -of_objects $driver]
        set master [get_lib_cells -of_objects $cell]
        if {[get_name $master] in $clock_gates} { set answer "gate [get_full_name $cell]"; break }
        if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
            set answer "other [get_name $master] [get_full_name $cell]"
            break
        }
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    if {$depth == 100} { set answer "other loop" }
    foreach key $path { dict set sources $key $answer }
    return $answer
}

# FLOPS
# Every edge-triggered register but the SRAMs, whose clock pins are not flops, and the spare flops,
# whose clock is tied.
set counts {}
set ungated {}
set spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} continue
    set name [get_full_name $cell]
    if {[string match $spare_pattern [lindex [split $name /] end]]} {
        incr spares
        continue
    }
    set level top
    foreach partition $partitions {
        if {[string match $partition/* $name]} { set level $partition }
    }
    set source [clock_source $pin]
    dict incr counts $level,all
    if {[lindex $source 0] eq "gate"} {
        dict incr counts $level,gated
    } else {
        dict lappend ungated $source $name
    }
}

# FIGURES
set all 0
set gated 0
foreach level [concat top $partitions] {
    set level_all [expr {[dict exists $counts $level,all] ? [dict get $counts $level,all] : 0}]
    set level_gated [expr {[dict exists $counts $level,gated] ? [dict get $counts $level,gated] : 0}]
    if {$level_all == 0} { fail "$level has no flops"; continue }
    puts [format "gated: %-7s %6d of %6d flops behind a clock gate (%.1f %%)" $level $level_gated $level_all \
        [expr {100.0 * $level_gated / $level_all}]]
    incr all $level_all
    incr gated $level_gated
}
puts "gated: $spares spare flops left out"
dict for {source names} $ungated {
    puts [format "gated: %6d flops clocked from %s, first %s" [llength $names] $source [lindex $names 0]]
}
if {$failures} finish

set share [expr {100.0 * $gated / $all}]
set text [format "%.2f %% of flops behind a clock gate (%d of %d, both levels, limit %.0f %%)" \
    $share $gated $all $share_limit]
if {$share >= $share_limit} { puts "ok   $text" } else { fail $text }
finish
