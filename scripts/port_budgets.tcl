set flat_dir [expr {[info exists env(BUDGET_FLAT_DIR)] ? $env(BUDGET_FLAT_DIR) : "build/timing/flat"}]
set part_views [expr {[info exists env(WFL_PART_VIEWS)] ? $env(WFL_PART_VIEWS) : "build/wfl_part/views"}]
set output [expr {[info exists env(BUDGET_OUT)] ? $env(BUDGET_OUT) : "build/timing/port_budgets.rst"}]
set lef $part_views/wfl_part.lef
set sdc constraints/wfl_part.ports.sdc
set partitions {u_part0 u_part1 u_part2 u_part3}
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc pass {text} { puts "ok   $text" }

proc verdict {} {
    puts "port-budgets: [expr {$::failures ? "FAIL" : "PASS"}]"
    exit [expr {$::failures ? 1 : 0}]
}

proc slurp {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

foreach path [concat $lef $sdc [lmap run {func_slow func_fast shift_slow shift_fast} { list $flat_dir/$run.ports }]] {
    if {![file exists $path]} {
        fail "missing $path"
        verdict
    }
}

# BUDGETS
# The partition's port constraints are run with their delay commands recorded, so that the budget is
# exactly the -max of each set_input_delay and set_output_delay.
set budgets {}
proc record {direction args} {
    global budgets
    set late [lsearch -exact $args -max]
    if {$late < 0} return
    foreach pattern [lindex $args end] {
        dict set budgets [string map {[ \\[ ] \\]} $pattern] [list $direction [lindex $args $late+1]]
    }
}
set reader [interp create]
foreach command {source set_driving_cell set_load all_inputs all_outputs} { interp alias $reader $command {} concat }
interp alias $reader at_mean_arrival {} concat -clock
interp alias $reader get_ports {} concat
interp alias $reader set_input_delay {} record input
interp alias $reader set_output_delay {} record output
if {[catch {$reader eval [slurp $sdc]} message]} {
    fail "$sdc: $message"
    verdict
}
interp delete $reader

# A bus's bare name takes every bit, as get_ports reads it.
proc budget_of {port direction} {
    global budgets
    set found ""
    set base [expr {[regexp {^(.*)\[\d+\]$} $port -> name] ? $name : $port}]
    dict for {pattern entry} $budgets {
        if {([string match $pattern $port] || [string match $pattern $base]) && [lindex $entry 0] eq $direction} {
            set found [lindex $entry 1]
        }
    }
    return $found
}

# PINS
# Side, layer and place of each pin in the abstract, as the partition stands in R0.
set pins {}
set pin ""
foreach line [split [slurp $lef] \n] {
    if {[regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set layer ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name] && $layer eq ""} {
        set layer $name
    } elseif {$pin ne "" && $layer ne "" && [regexp {^\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)} $line -> x0 y0 x1 y1]} {
        dict set pins $pin [list $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        set pin ""
    }
}
if {![info exists width]} { fail "$lef has no SIZE"; verdict }
dict for {pin place} $pins {
    lassign $place layer x y
    set sides [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $sides] 0]
    dict set pins $pin [list $side $layer [expr {$side in {west east} ? $y : $x}]]
}

# SLACKS
# {instance port} -> {loads setup hold} from each session's list.
proc read_slacks {path column} {
    set found {}
    foreach line [split [string trim [slurp $path]] \n] {
        if {[llength $line] != 6} { fail "$path: unreadable line $line"; continue }
        lassign $line instance port direction loads late early
        dict set found [list $instance $port] [list $direction $loads [lindex [list $late $early] $column]]
    }
    return $found
}
set setup [read_slacks $flat_dir/func_slow.ports 0]
set hold [read_slacks $flat_dir/func_fast.ports 1]
set shift_setup [read_slacks $flat_dir/shift_slow.ports 0]
set shift_hold [read_slacks $flat_dir/shift_fast.ports 1]

# ROWS
# A bus is one row with its worst bit. A port untimed in the functional mode takes its shift figures.
set rows {}
dict for {key entry} $setup {
    lassign $key instance port
    lassign $entry direction loads
    set base [regsub {\[\d+\]$} $port {}]
    set bit [expr {[regexp {\[(\d+)\]$} $port -> index] ? $index : ""}]
    dict lappend rows $base [list $instance $port $bit $direction $loads]
}

proc worse {current value label} {
    if {$value eq ""} { return $current }
    if {$current eq "" || $value < [lindex $current 0]} { return [list $value $label] }
    return $current
}

proc figure {worst} {
    if {$worst eq ""} { return "" }
    lassign $worst value bit
    format "%+.3f%s" $value [expr {$bit eq "" ? "" : " \[$bit\]"}]
}

set table {}
foreach base [dict keys $rows] {
    if {$base eq "clk"} continue
    set bits {}
    set direction ""
    set budget_values {}
    set places {}
    set layers {}
    set cells {}
    set row_fails {}
    foreach instance $partitions {
        set worst_setup ""
        set worst_hold ""
        set mode func
        set loads 0
        foreach item [dict get $rows $base] {
            lassign $item item_instance port bit direction count
            if {$item_instance ne $instance} continue
            lappend bits $bit
            incr loads $count
            set key [list $instance $port]
            set worst_setup [worse $worst_setup [lindex [dict get $setup $key] 2] $bit]
            set worst_hold [worse $worst_hold [lindex [dict get $hold $key] 2] $bit]
            if {$instance eq "u_part0"} {
                lappend budget_values [budget_of $port $direction]
                if {![dict exists $pins $port]} {
                    fail "$port is not in $lef"
                } else {
                    lassign [dict get $pins $port] side layer along
                    lappend places [list $side $along]
                    lappend layers $layer
                }
            }
        }
        if {$worst_setup eq "" && $worst_hold eq ""} {
            set mode shift
            foreach item [dict get $rows $base] {
                lassign $item item_instance port bit
                if {$item_instance ne $instance} continue
                set key [list $instance $port]
                if {![dict exists $shift_setup $key] || ![dict exists $shift_hold $key]} { fail "$instance/$port is missing from the shift lists"; continue }
                set worst_setup [worse $worst_setup [lindex [dict get $shift_setup $key] 2] $bit]
                set worst_hold [worse $worst_hold [lindex [dict get $shift_hold $key] 2] $bit]
            }
        }
        if {$worst_setup eq "" && $worst_hold eq ""} {
            lappend cells [expr {$loads ? "constant" : "unread"}]
            continue
        }
        foreach {label worst} [list setup $worst_setup hold $worst_hold] {
            if {$worst ne "" && [lindex $worst 0] < 0} { lappend row_fails "$instance $label [figure $worst]" }
        }
        lappend cells "[figure $worst_setup] / [figure $worst_hold][expr {$mode eq "shift" ? " (shift)" : ""}]"
    }

    set indices [lsort -integer -unique [lsearch -all -inline -not $bits ""]]
    set name [expr {[llength $indices] ? "$base\[[lindex $indices end]:[lindex $indices 0]\]" : $base}]
    set budget_values [lsort -unique $budget_values]
    set budget [expr {$budget_values eq "" || $budget_values eq "{}" ? "none" : [join $budget_values ", "]}]
    set budget_text [expr {$budget eq "none" ? "no budget" : "budget $budget ns"}]
    set places [lsort -real -index 1 $places]
    lassign [lindex $places 0] side first
    set last [lindex $places end 1]
    set axis [expr {$side in {west east} ? "y" : "x"}]
    set position [expr {$first == $last ? [format "%s %.2f" $axis $first] : [format "%s %.2f to %.2f" $axis $first $last]}]
    lappend table [list $side $first $name $direction $budget "$side, [join [lsort -unique $layers] {, }]" $position {*}$cells]

    if {[llength $row_fails]} {
        fail "$name, $budget_text: negative flat slack at [join $row_fails {, }]"
    } else {
        pass "$name, $budget_text: [join [lmap instance $partitions cell $cells { string cat $instance " " $cell }] {, }]"
    }
}

# TABLE
# Rows in pin order, from south to north along a west or east edge.
set header [list Port Direction "Budget (ns)" "Edge, layer" "Position (um)" {*}$partitions]
set body [lmap row [lsort -index 0 [lsort -real -index 1 $table]] { lrange $row 2 end }]
set widths [lmap column $header { string length $column }]
foreach row $body {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] " "]
proc line {cells widths} {
    string trimright [join [lmap cell $cells width $widths { format "%-*s" $width $cell }] " "]
}
set title "Partition port budgets against flat slack"
set lines [list "This file is generated by \`\`make port-budgets\`\`." "" $title [string repeat = [string length $title]] "" \
    "Each budget is the -max delay of the partition's port constraints (\`\`$sdc\`\`)." \
    "Each slack is the worst through the port in the flat timing of both levels, in ns, setup at the" \
    "slow corner and hold at the fast corner, in the functional mode or, where the port is not timed" \
    "there, in shift. A bus shows its worst bit in brackets. Edge and position are those of the" \
    "abstract in R0 (\`\`$lef\`\`)." "" $rule [line $header $widths] $rule]
foreach row $body { lappend lines [line $row $widths] }
lappend lines $rule
file mkdir [file dirname $output]
set file [open $output w]
puts $file [join $lines \n]
close $file
pass "table of [llength $body] rows in $output"
verdict
