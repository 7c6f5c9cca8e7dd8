source flow/common/settings.tcl

set partitions {u_part0 u_part1 u_part2 u_part3}
set failures 0

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc pass {text} { puts "ok   $text" }

proc verdict {name} {
    puts "$name: [expr {$::failures ? "FAIL" : "PASS"}]"
    exit [expr {$::failures ? 1 : 0}]
}

proc stop {name text} {
    fail $text
    verdict $name
}

# UNMATCHED NAMES
# While the constraints are read, every lookup by name that finds nothing is kept with its words.
# Lookups of objects (-of_objects) and quiet ones are left alone, because the sign-off helper makes
# such lookups on purpose and may find nothing.
set unmatched {}
proc watch_lookups {on} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks} {
        if {$on} {
            rename $command ::watched_$command
            proc $command {args} [format {
                set found [::watched_%1$s {*}$args]
                if {![llength $found] && "-of_objects" ni $args && "-quiet" ni $args} {
                    lappend ::unmatched "%1$s $args"
                }
                return $found
            } $command]
        } else {
            rename $command {}
            rename ::watched_$command $command
        }
    }
}

# FLAT SESSION
# One corner a session: read together, several corners mix the libraries' clock-to-output arcs.
proc open_flat {name mode corner} {
    global tech_lef cell_lef sram_lef view_libs partitions
    set part_netlist [setting FLAT_PART_NETLIST build/wfl_part/final/final.v]
    set top_netlist [setting FLAT_TOP_NETLIST build/wfl_top/final/final.v]
    set part_spef_dir [setting FLAT_PART_SPEF_DIR build/wfl_part/spef]
    set top_spef [setting FLAT_TOP_SPEF_DIR build/wfl_top/spef]/wfl_top_$corner.spef
    set sdc [setting FLAT_SDC constraints/wfl_top.$mode.sdc]

    if {![dict exists $view_libs $corner]} { stop $name "no libraries for corner $corner" }
    # FLAT_SPEF_u_partN gives one copy a file of its own, with {corner} for the corner's name.
    set spefs {}
    foreach instance $partitions {
        dict set spefs $instance [string map [list "{corner}" $corner] [setting FLAT_SPEF_$instance $part_spef_dir/wfl_part_$corner.spef]]
    }
    foreach file [concat $tech_lef $cell_lef $sram_lef [dict get $view_libs $corner] $part_netlist $top_netlist \
            [dict values $spefs] $top_spef $sdc] {
        if {![file exists $file]} { stop $name "missing $file" }
    }

    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    foreach file [dict get $view_libs $corner] { read_liberty $file }
    read_verilog $part_netlist
    read_verilog $top_netlist
    if {[catch {link_design -hier wfl_top} message]} { stop $name "wfl_top does not link: $message" }
    foreach instance $partitions {
        set cell [get_cells -quiet $instance]
        # Linked with its hierarchy, every copy after the first is a module of its own (wfl_part_u_part1).
        if {![llength $cell] || ![string match wfl_part* [get_property $cell ref_name]]} {
            stop $name "$top_netlist has no instance $instance of wfl_part"
        }
    }

    # PARASITICS
    # Each partition copy gets the partition's own file, read below its instance.
    dict for {instance spef} $spefs {
        if {[catch {read_spef -path $instance $spef} message]} { stop $name "$spef under $instance: $message" }
    }
    if {[catch {read_spef $top_spef} message]} { stop $name "$top_spef: $message" }
    if {[llength [lsort -unique [dict values $spefs]]] == 1} {
        pass "parasitics: [lindex [dict values $spefs] 0] under $partitions, $top_spef at the top"
    } else {
        pass "parasitics: [join [lmap {instance spef} $spefs { string cat $spef " under " $instance }] {, }], $top_spef at the top"
    }

    # A driver without parasitics is timed with no wire at all. Only drivers of nets with no load
    # (unread inputs, unused SRAM outputs) may lack them.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> count] || ![regexp {Found (\d+) partially unannotated} $text -> partial]} {
        stop $name "report_parasitic_annotation gave no counts"
    }
    set loaded {}
    set names [lmap line [split $text \n] { if {![regexp {^\s+(\S+)\s*$} $line -> driver]} continue; set driver }]
    foreach driver [lsort -unique $names] {
        set object [get_pins -quiet [literal $driver]]
        set own_pins 1
        if {![llength $object]} {
            set object [get_ports -quiet [literal $driver]]
            set own_pins 0
        }
        if {![llength $object]} { stop $name "no driver $driver, which report_parasitic_annotation names" }
        if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $object]]] > $own_pins} {
            lappend loaded $driver
        }
    }
    if {[llength [lsort -unique $names]] != $count} { fail "report_parasitic_annotation counts $count unannotated drivers and lists [llength [lsort -unique $names]]" }
    if {[llength $loaded] || $partial} {
        fail "[llength $loaded] loaded drivers without parasitics and $partial with part of them: [join [lrange $loaded 0 9] { }]"
    } else {
        pass "every loaded driver has parasitics, $count drivers of unloaded nets have none"
    }

    # CONSTRAINTS
    # The tree is built, so the budgets of the top's ports count from the mean clock arrival.
    set ::clock_tree_built 1
    watch_lookups 1
    set status [catch {read_sdc $sdc} message]
    watch_lookups 0
    if {$status} { stop $name "$sdc: $message" }
    set_propagated_clock [all_clocks]
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
    return $sdc
}

# A name as a pattern that matches it alone: brackets are literal, escaped or not.
proc literal {name} {
    string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

# Leaf loads of a port of one partition copy. An input's loads are inside the copy, and an output's
# outside it, where they may lie below another copy's input.
proc inner_net {pin} {
    get_nets -quiet [literal [get_full_name $pin]]
}

proc port_loads {pin} {
    set nets [expr {[get_property $pin direction] eq "input" ? [inner_net $pin] : [get_nets -quiet -of_objects $pin]}]
    set found {}
    foreach load [get_pins -quiet -of_objects $nets] {
        if {[get_property $load direction] ne "input" || [get_full_name $load] eq [get_full_name $pin]} continue
        if {[get_property $load is_hierarchical]} {
            foreach inner [get_pins -quiet -of_objects [inner_net $load]] {
                if {![get_property $inner is_hierarchical] && [get_property $inner direction] eq "input"} { lappend found $inner }
            }
        } else {
            lappend found $load
        }
    }
    return $found
}

proc worst {pins property} {
    set slacks [lmap pin $pins { get_property $pin $property }]
    set slacks [lsearch -all -inline -not $slacks INF]
    if {![llength $slacks]} { return "" }
    tcl::mathfunc::min {*}$slacks
}

proc path_line {end} {
    set clock [get_property $end endpoint_clock]
    format "%+.3f ns %s -> %s (%s)" [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]] [expr {$clock eq "" ? "path delay" : [get_name $clock]}]
}

if {[info exists flat_procs_only]} return

# SESSION
foreach variable {FLAT_MODE FLAT_CORNER} {
    if {![info exists env($variable)]} { stop flat-timing "$variable is not set" }
}
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set name "flat-timing $mode $corner"
set out_dir [setting FLAT_OUT build/timing/flat]
file mkdir $out_dir
set sdc [open_flat $name $mode $corner]

# SDC NAMES
if {[llength $unmatched]} {
    foreach lookup [lsort -unique $unmatched] { fail "$sdc: $lookup matches nothing" }
} else {
    pass "$sdc: every name matches"
}

# SLACK
# Recovery, removal and clock gating checks count with setup and hold.
foreach {check side} {setup max hold min} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    if {$wns eq "INF" || $wns eq ""} {
        fail "$check: no path is timed"
        continue
    }
    set ends($check) {}
    set text [format "%s WNS %+.3f ns, TNS %.3f ns" $check $wns $tns]
    if {$wns < 0} { fail $text } else { pass $text }
    foreach end [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] {
        lappend ends($check) [list [get_property $end slack] [path_line $end]]
    }
    foreach item [lrange [lsort -real -index 0 $ends($check)] 0 4] {
        lassign $item slack text
        if {$slack < 0} { fail "$check path $text" } else { pass "$check path $text" }
    }
}
set report $out_dir/${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap} -digits 3 >> $report
pass "paths in $report"

# UNCONSTRAINED ENDPOINTS
# Inputs that drive nothing are listed by check_setup too. They are no endpoints of a path, and each
# one is named.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set listed {}
set counted 0
set reading 0
foreach line [split $text \n] {
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> counted]} {
        set reading 1
    } elseif {$reading && [regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
        lappend listed $endpoint
    } elseif {[string trim $line] ne ""} {
        set reading 0
    }
}
if {[llength $listed] != $counted} { fail "check_setup counts $counted unconstrained endpoints and lists [llength $listed]" }
set unread {}
set open {}
foreach endpoint $listed {
    set port [get_ports -quiet [literal $endpoint]]
    if {[llength $port] && [get_property $port direction] eq "input" \
            && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
        lappend unread $endpoint
    } else {
        lappend open $endpoint
    }
}
if {[llength $unread]} { pass "[llength $unread] unread inputs, no endpoints: [join $unread { }]" }
if {[llength $open]} {
    fail "[llength $open] unconstrained endpoints: [join [lrange $open 0 19] { }][expr {[llength $open] > 20 ? " ..." : ""}]"
} else {
    pass "no unconstrained endpoint"
}

# PARTITION PORTS
# The worst slack through every port of every copy, for the budget table. An input is measured at
# its loads inside the copy, an output at its loads outside it, so that paths which only pass near
# the port are not counted.
set ports_file $out_dir/${mode}_$corner.ports
set file [open $ports_file w]
foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        set loads [port_loads $pin]
        puts $file [list $instance $port [get_property $pin direction] [llength $loads] \
            [worst $loads slack_max] [worst $loads slack_min]]
    }
}
close $file
pass "partition port slacks in $ports_file"

verdict $name
