foreach name {NETLIST_DEF NETLIST_OUT} {
    if {![info exists env($name)]} { puts "netlist: $name is not set"; exit 2 }
}
set def_file $env(NETLIST_DEF)
set netlist_file $env(NETLIST_OUT)
set chain_file [file rootname $netlist_file].chains
set order_file [file rootname $netlist_file].order
set block_lefs [expr {[info exists env(NETLIST_BLOCK_LEFS)] ? $env(NETLIST_BLOCK_LEFS) : {}}]
set block_chain_file [expr {[info exists env(NETLIST_BLOCK_CHAINS)] ? $env(NETLIST_BLOCK_CHAINS) : ""}]
foreach file [concat $def_file $block_lefs $block_chain_file] {
    if {![file exists $file]} { puts "netlist: missing $file"; exit 2 }
}

source flow/common/settings.tcl

# DATABASE
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $block_lefs { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]

# CHAINS OF THE BLOCKS
# Lengths and inversions of the chains inside each block master, as written by this script for the block.
set block_chains {}
if {$block_chain_file ne ""} {
    set file [open $block_chain_file]
    foreach line [split [read $file] \n] {
        if {$line eq ""} continue
        if {![regexp {^(\d+) (\d+) ([01])$} $line -> chain length inverted]} {
            puts "netlist: unreadable line in $block_chain_file: $line"
            exit 2
        }
        dict set block_chains $chain [list $length $inverted]
    }
    close $file
}

# CHAIN TRACE
# From a net, through buffers and inverters only, to the chain elements it feeds: a scan flop's SCD,
# a block's scan input or a scan output port. Functional loads on the way are passed over.
proc chain_loads {net} {
    global scan_masters
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port $bterm $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match {scan_in\[*} $pin]} { lappend found [list block $iterm $parity] }
            } elseif {[$master getName] in $scan_masters} {
                if {$pin eq "SCD"} { lappend found [list flop $inst $parity] }
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [$master getName] -> kind]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] [expr {$parity ^ ($kind eq "inv")}]]
                    }
                }
            }
        }
    }
    return $found
}

set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match {scan_in\[*} [$bterm getName]]} continue
    $bterm getName
}]]
if {![llength $ports]} { fail "no scan_in port in $def_file" }

set on_chain {}
set chains {}
set order {}
foreach port $ports {
    regexp {\[(\d+)\]} $port -> chain
    set net [[$block findBTerm $port] getNet]
    set length 0
    set inverted 0
    set members {}
    while 1 {
        if {$net eq "NULL"} { fail "chain $chain: open after $length flops"; break }
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $chain: [llength $loads] chain loads after $length flops on net [$net getName]"
            break
        }
        lassign [lindex $loads 0] kind object parity
        set inverted [expr {$inverted ^ $parity}]
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} { fail "chain $chain ends at [$object getName]" }
            break
        }
        if {$kind eq "block"} {
            set inst [$object getInst]
            regexp {\[(\d+)\]} [[$object getMTerm] getName] -> inner
            if {![dict exists $block_chains $inner]} {
                fail "chain $chain: no length known for chain $inner of [[$inst getMaster] getName]"
                break
            }
            lassign [dict get $block_chains $inner] inner_length inner_inverted
            incr length $inner_length
            set inverted [expr {$inverted ^ $inner_inverted}]
            lappend members "[$inst getName]:$inner"
            set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
            continue
        }
        set name [$object getName]
        if {[dict exists $on_chain $name]} { fail "chain $chain: $name met twice"; break }
        dict set on_chain $name $chain
        incr length
        lappend members $name
        set net [[$object findITerm Q] getNet]
    }
    lappend chains [list $chain $length $inverted]
    lappend order $chain $members
    puts "netlist: chain $chain, $length flops[expr {$inverted ? ", inverted" : ""}]"
}

# COVERAGE
# Spare flops are scan flops that no chain may hold.
set scan_flops 0
set off_chain {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {[string match spare_* [$inst getName]]} continue
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} { lappend off_chain [$inst getName] }
}
puts "netlist: [dict size $on_chain] of $scan_flops scan flops on chains"
if {[llength $off_chain]} {
    fail "[llength $off_chain] scan flops on no chain, first [lrange $off_chain 0 4]"
}

if {$failures} {
    puts "netlist: $failures failures, nothing written"
    exit 1
}

# OUTPUTS
# Fill and decap cells have no pins and are left out of the netlist.
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(fill|decap)_} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
file mkdir [file dirname $netlist_file]
write_verilog $netlist_file

set file [open $chain_file w]
foreach chain $chains { puts $file [join $chain " "] }
close $file
set file [open $order_file w]
foreach {chain members} $order {
    set position 0
    foreach member $members { puts $file "$chain [incr position] [string map {\\ {}} $member]" }
}
close $file
