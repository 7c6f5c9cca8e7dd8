# SCAN FLOPS
# Every plain flop becomes its scan twin in place, with its test enable on the level's scan_en.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    return [$bterm getNet]
}

proc swap_scan_flops {scan_enable {keep_plain {}}} {
    global scan_twins
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net $block $scan_enable]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set plain [[$inst getMaster] getName]
        if {![dict exists $scan_twins $plain]} continue
        if {[lsearch -regexp $keep_plain $name] >= 0} continue
        set twin [$db findMaster [dict get $scan_twins $plain]]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $pins { [$scan findITerm $pin] connect $net }
        [$scan findITerm SCE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped"
    return $swapped
}

# CLOCK GATES
# Synthesis ties the test enable of the gates it infers; in shift every gate must pass the clock.
proc connect_gate_test_enables {scan_enable} {
    global clock_gate_master
    set block [ord::get_db_block]
    set enable [port_net $block $scan_enable]
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $clock_gate_master} continue
        set sce [$inst findITerm SCE]
        if {[$sce getNet] eq $enable} continue
        set old [$sce getNet]
        $sce disconnect
        $sce connect $enable
        incr moved
        if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
            set tie [[lindex [$old getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
    puts "scan: $moved clock gates moved to $scan_enable"
}

# CHAINS
# The clock port behind a register's clock pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# Chains are filled in a serpentine over horizontal bands, so neighbours in a chain are neighbours on the die.
# A level may give its own order: a command that takes a flop's place in microns and returns the
# flop's band and its place along that band.
proc stitch_scan_chains {chains band_height {order {}} {no_end {}}} {
    global scan_twins
    set block [ord::get_db_block]
    set scan_masters [dict values $scan_twins]
    set by_clock {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        if {[info exists ::spare_pattern] && [string match $::spare_pattern [$inst getName]]} continue
        set clock [clock_source [$inst findITerm CLK]]
        lassign [$inst getLocation] x y
        if {$order ne ""} {
            lassign [{*}$order [expr {$x / 1000.0}] [expr {$y / 1000.0}]] band key
            dict lappend by_clock $clock [list $band $key $inst]
            continue
        }
        set band [expr {int($y / ($band_height * 1000.0))}]
        set key [expr {$band % 2 ? -$x : $x}]
        dict lappend by_clock $clock [list $band $key $inst]
    }

    foreach clock [lsort -unique [lmap chain $chains { lindex $chain 2 }]] {
        set mine [lsearch -all -inline -index 2 $chains $clock]
        if {![dict exists $by_clock $clock]} { error "scan: no scan flop on clock $clock" }
        set ordered [lsort -integer -index 0 [lsort -integer -index 1 [dict get $by_clock $clock]]]
        set flops [lmap entry $ordered { lindex $entry 2 }]
        set count [llength $mine]
        set size [expr {([llength $flops] + $count - 1) / $count}]
        set start 0
        foreach chain $mine {
            lassign $chain scan_in scan_out
            set part [lrange $flops $start [expr {$start + $size - 1}]]
            incr start $size
            set part [keep_off_chain_end $part $no_end]
            stitch_chain $block $scan_in $scan_out $part
            puts "scan: chain $scan_in -> $scan_out on $clock, [llength $part] flops"
        }
    }
}

# A synchronizer's first stage must feed its second stage alone, and a scan output port behind it
# breaks that in the functional mode. Such a flop at the end of a chain trades places with the
# nearest flop before it that is none.
proc keep_off_chain_end {flops patterns} {
    set last [expr {[llength $flops] - 1}]
    set name [[lindex $flops $last] getName]
    if {![llength [lmap pattern $patterns { if {[string match $pattern $name]} { set pattern } else continue }]]} {
        return $flops
    }
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        set other [[lindex $flops $index] getName]
        if {![llength [lmap pattern $patterns { if {[string match $pattern $other]} { set pattern } else continue }]]} {
            set swap [lindex $flops $index]
            lset flops $index [lindex $flops $last]
            lset flops $last $swap
            puts "scan: $name moved off the end of its chain"
            return $flops
        }
    }
    error "scan: every flop of a chain is a synchronizer's first stage"
}

proc stitch_chain {block scan_in scan_out flops} {
    set previous [port_net $block $scan_in]
    foreach inst $flops {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} { $scd disconnect }
        $scd connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q connect $previous
        }
    }

    # The output keeps the buffer that synthesis left between the two ports.
    set out_net [port_net $block $scan_out]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "scan: nothing drives $scan_out" }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { error "scan: $scan_out is not driven by a buffer" }
    $input disconnect
    $input connect $previous
}

# SHIFT TIMING
# Repair sessions lift the case analysis on the scan enable, so that its net is buffered like any other
# and the chains' short paths get hold repair at the functional clock. Sign-off holds the enable in each
# mode.
proc time_scan_paths {scan_enable} {
    unset_case_analysis [get_ports $scan_enable]
}
