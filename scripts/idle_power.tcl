set idle_limit 15.0
set partitions {u_part0 u_part1 u_part2 u_part3}
set vcd_scope power_tb/bench/dut

set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc finish {} {
    global failures
    if {$failures} {
        puts "idle-power: FAIL"
        exit 1
    }
    puts "idle-power: PASS"
    exit 0
}

# INPUTS
foreach name {POWER_TOP_NETLIST POWER_PART_NETLIST POWER_FULL_VCD POWER_IDLE_VCD POWER_CORNER POWER_PARASITICS} {
    if {![info exists env($name)]} { fail "$name is not set"; finish }
}
set parasitics $env(POWER_PARASITICS)
set inputs [list $env(POWER_TOP_NETLIST) $env(POWER_PART_NETLIST) $env(POWER_FULL_VCD) $env(POWER_IDLE_VCD)]
if {$parasitics ne "none"} {
    if {[llength $parasitics] != 2} { fail "POWER_PARASITICS is neither none nor a top and a partition SPEF"; finish }
    lassign $parasitics top_spef part_spef
    lappend inputs $top_spef $part_spef
}
foreach file $inputs {
    if {![file exists $file]} { fail "missing $file" }
}
if {$failures} finish

source flow/common/settings.tcl

# DESIGN
# One corner, whose Liberty of the cells and the SRAM is read. The partition is linked as a module,
# and the linker names its copies after their instance (wfl_part_u_part1).
set corner $env(POWER_CORNER)
if {![dict exists $view_libs $corner]} { fail "no libraries of a corner $corner"; finish }
set libraries [dict get $view_libs $corner]
foreach library $libraries {
    if {![file exists $library]} { fail "missing $library" }
}
if {$failures} finish
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach library $libraries { read_liberty $library }
puts "ok   $corner corner, [join [lmap library $libraries { file rootname [file tail $library] }] { and }]"
read_verilog $env(POWER_PART_NETLIST)
read_verilog $env(POWER_TOP_NETLIST)
link_design -hier wfl_top

foreach partition $partitions {
    set cell [get_cells -quiet $partition]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ni [list wfl_part wfl_part_$partition]} {
        fail "$partition is not an instance of wfl_part"
    }
}
set srams [get_cells -hier -filter "ref_name == $sram_master"]
if {[llength $srams] != 20} { fail "[llength $srams] SRAMs in the design, not 20" }
if {$failures} finish

read_sdc constraints/wfl_top.func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Loads are counted through the hierarchy, since a partition's output net has none inside it. The
# answer is the number of leaf loads and whether the net crosses a partition's pins.
proc leaf_loads {net} {
    set loads 0
    set crossing 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[sta::Pin_is_leaf $pin] && [sta::Pin_is_load $pin]} { incr loads }
        if {[sta::Pin_is_hierarchical $pin]} { set crossing 1 }
    }
    $pins finish
    return [list $loads $crossing]
}

# Only drivers of nets without a load (unused SRAM outputs, for example) may lack parasitics.
if {$parasitics ne "none"} {
    foreach partition $partitions {
        if {[catch { read_spef -path $partition $part_spef } error]} { fail "$part_spef not read for $partition: $error" }
    }
    if {[catch { read_spef $top_spef } error]} { fail "$top_spef not read: $error" }
    if {$failures} finish
    sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "parasitic annotation report not understood"
        finish
    }

    # Drivers stand one space in, the loads that a partial one misses two.
    set names {}
    foreach line [split $annotation \n] {
        if {[regexp {^ (\S+)\s*$} $line -> name]} { lappend names $name }
    }
    set names [lsort -unique $names]
    if {[llength $names] != $unannotated + $partial} {
        fail "parasitic annotation report counts [expr {$unannotated + $partial}] drivers and lists [llength $names]"
    }
    set loaded {}
    set crossings 0
    foreach name $names {
        # The report escapes an instance's brackets and leaves a bus pin's, as patterns want them.
        set driver [get_pins -quiet $name]
        if {[llength $driver]} {
            set net [get_nets -quiet -of_objects $driver]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            fail "no driver $name, which the annotation report lists"
            continue
        }
        if {![llength $net]} continue
        lassign [leaf_loads $net] loads crossing
        if {$loads} {
            lappend loaded $name
            incr crossings $crossing
        }
    }
    if {[llength $loaded]} {
        fail "[llength $loaded] loaded drivers without all their parasitics ($partial with part of them,\
            $crossings on nets through a partition's pins), first [lrange $loaded 0 4]"
    } else {
        puts "ok   parasitics on every loaded driver, $unannotated drivers of unloaded nets have none"
    }
}

# POWER
# Totals in watts, summed from the JSON report, whose instance names are not read.
proc instance_power {cells} {
    # The capture runs its body in a scope of its own, so the cells go in as values.
    sta::with_output_to_variable report [list report_power -instances $cells -format json -digits 6]
    set values [regexp -all -inline {"total": ([-+0-9.eE]+)} $report]
    if {[llength $values] != 2 * [llength $cells]} {
        fail "power report of [llength $cells] instances has [expr {[llength $values] / 2}] totals"
        return 0.0
    }
    set sum 0.0
    foreach {match value} $values { set sum [expr {$sum + $value}] }
    return $sum
}

proc group_power {report group} {
    set pattern [string map [list GROUP $group] {"GROUP":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)}]
    if {![regexp $pattern $report -> value]} {
        fail "no $group group in the power report"
        return 0.0
    }
    return $value
}

proc milliwatts {watts} { format "%.3f mW" [expr {1e3 * $watts}] }

# WINDOWS
# Both files are cut from one dump and carry the same signals, so the second read replaces every
# activity of the first.
set partition_cells {}
foreach partition $partitions {
    dict set partition_cells $partition [get_cells $partition/* -filter "ref_name != $sram_master"]
}
foreach window {full idle} {
    set vcd $env(POWER_[string toupper $window]_VCD)
    read_vcd -scope $vcd_scope $vcd
    sta::with_output_to_variable annotation { report_activity_annotation }
    if {![regexp {vcd\s+(\d+)} $annotation -> annotated]} { set annotated 0 }
    if {![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
        fail "$window window: activity annotation report not understood"
        finish
    }
    if {$annotated == 0 || $missing > 0} {
        fail "$window window: $missing pins without activity from $vcd ($annotated with)"
    } else {
        puts "ok   $window window: $annotated pins with activity from the VCD, none without"
    }

    puts "power: $window window"
    report_power -digits 6
    sta::with_output_to_variable report { report_power -format json -digits 6 }
    set total [group_power $report Total]
    set clock_network [group_power $report Clock]
    set sram [instance_power $srams]
    set cells [expr {$total - $sram}]

    set level_text {}
    set levels_sum 0.0
    foreach partition $partitions {
        set power [instance_power [dict get $partition_cells $partition]]
        lappend level_text "$partition [milliwatts $power]"
        set levels_sum [expr {$levels_sum + $power}]
    }
    set top_power [expr {$cells - $levels_sum}]
    set level_text [linsert $level_text 0 "top [milliwatts $top_power]"]
    if {$top_power <= 0.0} { fail "$window window: the partitions take all the standard-cell power" }

    puts "ok   $window window: total [milliwatts $total], SRAM [milliwatts $sram],\
        standard cells [milliwatts $cells], clock network [milliwatts $clock_network]"
    puts "ok   $window window: standard cells by level, [join $level_text {, }]"
    set standard_cells($window) $cells
}
if {![info exists standard_cells(idle)]} finish

# RATIO
if {$standard_cells(full) <= 0.0} { fail "no standard-cell power at full load"; finish }
set ratio [expr {100.0 * $standard_cells(idle) / $standard_cells(full)}]
set text [format "idle standard-cell power %.2f %% of full load (limit %.0f %%)" $ratio $idle_limit]
if {$ratio <= $idle_limit} { puts "ok   $text" } else { fail $text }

# Only a run on the parasitics of both levels can pass.
if {$parasitics eq "none"} { fail "no parasitics" }
finish
