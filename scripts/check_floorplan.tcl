if {![info exists env(CHECK_LEVEL)]} { puts "check: CHECK_LEVEL is not set"; exit 2 }
set level $env(CHECK_LEVEL)
set def [expr {[info exists env(CHECK_DEF)] ? $env(CHECK_DEF) : "build/$level/place/place.def"}]
foreach file [list flow/$level/config.tcl signoff/$level.limits.toml $def] {
    if {![file exists $file]} { puts "check: missing $file"; exit 2 }
}

source flow/common/settings.tcl
source flow/common/spares.tcl
source flow/$level/config.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef [expr {[info exists block_lefs] ? $block_lefs : {}}] { read_lef $lef }
read_def $def

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc pass {text} { puts "ok   $text" }

proc um {value} { expr {$value / double($::dbu)} }

proc on_grid {value pitch} {
    set steps [expr {$value / double($pitch)}]
    expr {abs($steps - round($steps)) < 1e-6}
}

# UTILIZATION
# Standard cells, with scan flops and before the clock tree, over the core that the macros leave. A
# level built of partitions also leaves out the channels between them and their repeaters.
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] in [expr {[info exists partition_masters] ? $partition_masters : {}}]} { lappend partitions $inst }
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match *fill* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# CHANNELS
# The partitions form one cluster, and what its outline holds besides them is channel.
set channel_area 0.0
if {[llength $partitions] > 1} {
    set cluster_x0 [$die xMax]
    set cluster_y0 [$die yMax]
    set cluster_x1 [$die xMin]
    set cluster_y1 [$die yMin]
    set partition_area 0.0
    foreach inst $partitions {
        set box [$inst getBBox]
        set cluster_x0 [expr {min($cluster_x0, [$box xMin])}]
        set cluster_y0 [expr {min($cluster_y0, [$box yMin])}]
        set cluster_x1 [expr {max($cluster_x1, [$box xMax])}]
        set cluster_y1 [expr {max($cluster_y1, [$box yMax])}]
        set partition_area [expr {$partition_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
    }
    set channel_area [expr {[um [expr {$cluster_x1 - $cluster_x0}]] * [um [expr {$cluster_y1 - $cluster_y0}]] - $partition_area}]

    # Each gap between neighbouring partitions is a channel of at most channel_limit, and no cell
    # stands in the cluster outside the partitions.
    set widest 0.0
    foreach a $partitions {
        set p [$a getBBox]
        foreach b $partitions {
            set q [$b getBBox]
            if {[$q xMin] >= [$p xMax] && [$q yMin] < [$p yMax] && [$q yMax] > [$p yMin]} {
                set widest [expr {max($widest, [um [expr {[$q xMin] - [$p xMax]}]])}]
            }
            if {[$q yMin] >= [$p yMax] && [$q xMin] < [$p xMax] && [$q xMax] > [$p xMin]} {
                set widest [expr {max($widest, [um [expr {[$q yMin] - [$p yMax]}]])}]
            }
        }
    }
    # Only repeaters (buffers and inverters) and fill stand in the channels, and only on the rows cut
    # for them. Their area belongs to the channels, not to the level's utilization.
    set masters [expr {[info exists repeater_masters] ? $repeater_masters : {}}]
    set logic {}
    set repeater_count 0
    set repeater_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set o [$inst getBBox]
        if {[$o xMax] <= $cluster_x0 || [$o xMin] >= $cluster_x1 || [$o yMax] <= $cluster_y0 || [$o yMin] >= $cluster_y1} continue
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *fill* [$master getName]]} continue
        set is_repeater 0
        foreach pattern $masters {
            if {[string match $pattern [$master getName]]} { set is_repeater 1 }
        }
        if {$is_repeater} {
            incr repeater_count
            set repeater_area [expr {$repeater_area + $area}]
            set cell_area [expr {$cell_area - $area}]
        } else {
            lappend logic "[$inst getName] ([$master getName])"
        }
    }
    set limit [expr {[info exists channel_limit] ? $channel_limit : 0.0}]
    set text [format "channels %.0f um2, widest %.2f um, limit %.2f um" $channel_area $widest $limit]
    if {$widest > $limit} { fail $text } else { pass $text }
    if {[llength $logic]} {
        fail "[llength $logic] cells other than repeaters stand in the channels: [join [lrange $logic 0 4] {, }][expr {[llength $logic] > 5 ? " ..." : ""}]"
    } else {
        pass "no cell but repeaters and fill in the channels"
    }

    # REPEATER ROWS
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $cluster_x0 && [$box xMax] <= $cluster_x1 && [$box yMin] >= $cluster_y0 && [$box yMax] <= $cluster_y1} {
            set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
        }
    }
    if {$repeater_count && $row_area == 0} {
        fail "$repeater_count repeaters in the channels, which have no rows"
    } elseif {$row_area > 0} {
        set density [expr {$repeater_area / $row_area}]
        set text [format "channel rows %.0f um2 hold %d repeaters of %.0f um2, density %.1f %%, limit %.0f %%" \
            $row_area $repeater_count $repeater_area [expr {100 * $density}] [expr {100 * $repeater_density}]]
        if {$density > $repeater_density} { fail $text } else { pass $text }
    }
}

set free_area [expr {$core_area - $macro_area - $channel_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set text [format "utilization %.2f %% (cells %.0f um2, core %.0f um2, macros %.0f um2, channels %.0f um2), plan %s %%" \
    $utilization $cell_area $core_area $macro_area $channel_area $utilization_pct]
# The plan's utilization is a figure of the placed level. A final layout also holds the clock tree
# and the hold and repair cells, so there the figure is printed and not judged.
if {[info exists env(CHECK_STAGE)] && $env(CHECK_STAGE) eq "final"} {
    puts "note $text, on the final layout with the cells of the later stages, not judged"
} elseif {$utilization > $utilization_pct || $utilization < $utilization_pct - 2.0} { fail $text } else { pass $text }

# OUTLINE
if {$four_orientations} {
    set width [um [$die dx]]
    set height [um [$die dy]]
    if {![on_grid $width $site_width] || ![on_grid $height $row_height]} {
        fail "outline $width x $height um is not a multiple of $site_width x $row_height um"
    } else {
        pass "outline $width x $height um on the site and row grid"
    }
}

# MACROS
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set expected ""
    foreach rule $macro_orientations {
        lassign $rule pattern orient
        if {[regexp -- $pattern $name]} { set expected $orient; break }
    }
    if {$expected eq ""} { fail "macro $name matches no orientation rule"; continue }
    if {[$inst getOrient] ne $expected} {
        fail "macro $name is [$inst getOrient], the plan has $expected"
    } else {
        pass "macro $name $expected"
    }
    if {![$inst isFixed]} { fail "macro $name is not fixed" }

    # Keep-out: a placement blockage over the halo, and no cell inside it.
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - round($macro_halo_x * $dbu)}]
    set y0 [expr {[$box yMin] - round($macro_halo_y * $dbu)}]
    set x1 [expr {[$box xMax] + round($macro_halo_x * $dbu)}]
    set y1 [expr {[$box yMax] + round($macro_halo_y * $dbu)}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set b [$blockage getBBox]
        if {[$b xMin] <= $x0 && [$b yMin] <= $y0 && [$b xMax] >= $x1 && [$b yMax] >= $y1} { set covered 1 }
    }
    if {!$covered} { fail "macro $name has no keep-out of $macro_halo_x x $macro_halo_y um" }
    set intruders 0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
        set o [$other getBBox]
        if {[$o xMax] > $x0 && [$o xMin] < $x1 && [$o yMax] > $y0 && [$o yMin] < $y1} { incr intruders }
    }
    if {$intruders} { fail "macro $name has $intruders cells inside its keep-out" }
}

# PINS
# Each pin lies on its side and on a track of its layer; for a partition also once the outline is
# mirrored in x or y, which covers all four orientations.
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
proc side_of {box} {
    global die_x0 die_y0 die_x1 die_y1
    if {[$box xMin] == $die_x0} { return west }
    if {[$box xMax] == $die_x1} { return east }
    if {[$box yMin] == $die_y0} { return south }
    if {[$box yMax] == $die_y1} { return north }
    return inside
}

proc track_positions {layer} {
    global block
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { return {} }
    if {[$layer getDirection] eq "HORIZONTAL"} { return [list y [$grid getGridPatternY 0]] }
    return [list x [$grid getGridPatternX 0]]
}

set wrong_side 0
set off_track 0
set above_top 0
set limits [open signoff/$level.limits.toml]
if {![regexp {top_layer *= *"([^"]+)"} [read $limits] -> top_layer]} { puts "check: no top_layer in the limits"; exit 2 }
close $limits
set top_routing [$tech findLayer $top_layer]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach rule $pin_sides {
        lassign $rule pattern edge
        if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} { set side $edge; break }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > [$top_routing getRoutingLevel]} { incr above_top }
            set actual [side_of $box]
            if {$side ne "" && $actual ne $side} {
                if {$wrong_side < 5} { puts "     $name is on the $actual edge, the plan has $side" }
                incr wrong_side
            }
            lassign [track_positions $layer] axis grid
            if {$grid eq ""} { incr off_track; continue }
            lassign $grid offset count pitch
            if {$axis eq "y"} {
                set centre [expr {([$box yMin] + [$box yMax]) / 2 - $die_y0}]
                set mirrored [expr {$die_y1 - $die_y0 - $centre}]
            } else {
                set centre [expr {([$box xMin] + [$box xMax]) / 2 - $die_x0}]
                set mirrored [expr {$die_x1 - $die_x0 - $centre}]
            }
            set ok [expr {($centre - $offset) % $pitch == 0}]
            if {$four_orientations && ($mirrored - $offset) % $pitch != 0} { set ok 0 }
            if {!$ok} {
                if {$off_track < 5} { puts "     $name at $centre on $axis is off the [$layer getName] tracks" }
                incr off_track
            }
        }
    }
}
set pins [llength [lsearch -all -inline -not -regexp [lmap b [$block getBTerms] {[$b getNet] getSigType}] {POWER|GROUND}]]
if {$wrong_side} { fail "$wrong_side of $pins pins are on the wrong side" } else { pass "$pins pins on their sides" }
if {$off_track} { fail "$off_track pins are off track" } else { pass "pins on track[expr {$four_orientations ? { in all four orientations} : {}}]" }
if {$above_top} { fail "$above_top pins above $top_layer" }

# Pins of hardened partitions placed in this level land on its tracks.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partition_masters} continue
    set misses 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach {layer box} [join [$iterm getGeometries]] {
            lassign [track_positions $layer] axis grid
            lassign $grid offset count pitch
            if {$axis eq "y"} { set centre [expr {([$box yMin] + [$box yMax]) / 2}] } else { set centre [expr {([$box xMin] + [$box xMax]) / 2}] }
            if {$grid eq "" || ($centre - $offset) % $pitch != 0} { incr misses }
        }
    }
    if {$misses} { fail "[$inst getName]: $misses pins off the tracks" } else { pass "[$inst getName]: pins on track" }
}

# ROUTING LAYERS
if {$max_routing_layer ne $top_layer} {
    fail "the flow routes signals up to $max_routing_layer, the limit is $top_layer"
} else {
    pass "the flow routes signals up to $top_layer"
}

# SETTINGS REPEATERS
# Each settings net runs from its buffer in the band to one repeater in each arm of the channel
# between the rows. The two repeaters' offsets from that buffer, along x, stay within the reach
# together.
if {[info exists settings_reach]} {
    set settings 0
    set over {}
    set widest 0.0
    foreach net [$block getNets] {
        if {![string match north_setting* [$net getName]]} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
                lappend loads $inst
            }
        }
        if {$driver eq "" || [llength $loads] != 2} {
            lappend over "[$net getName] has [llength $loads] repeaters"
            continue
        }
        set box [$driver getBBox]
        set band_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set offsets [lmap load $loads {
            set box [$load getBBox]
            expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $band_x)}
        }]
        set sum [um [tcl::mathop::+ {*}$offsets]]
        set widest [expr {max($widest, $sum)}]
        if {$sum > $settings_reach} {
            lappend over [format "%s %.0f um (%s)" [$net getName] $sum [join [lmap load $loads {$load getName}] {, }]]
        }
        incr settings
    }
    if {!$settings} {
        fail "no settings net found"
    } elseif {[llength $over]} {
        fail "[llength $over] of $settings settings nets over the reach of [format %.0f $settings_reach] um: [join [lrange $over 0 2] {; }]"
    } else {
        pass [format "%d settings nets, repeaters' offsets at most %.0f um together, reach %.0f um" $settings $widest $settings_reach]
    }
}

# SPARE CELLS
# Every group of the plan is there with its whole mix, placed and fixed, its inputs on tie cells of
# its own and its outputs open. No spare stands in a channel.
if {[info exists spare_groups]} {
    set found {}
    set loose {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $spare_pattern $name]} continue
        if {![regexp {^spare_(.+)_[0-9]+$} $name -> group] || ![dict exists $spare_groups $group]} {
            lappend loose $name
            continue
        }
        dict incr found $group
        set master [$inst getMaster]
        set tie [string match *tie* [$master getName]]
        if {![$inst isFixed]} { lappend loose "$name not fixed" }
        if {[info exists cluster_x0]} {
            set o [$inst getBBox]
            if {[$o xMax] > $cluster_x0 && [$o xMin] < $cluster_x1 && [$o yMax] > $cluster_y0 && [$o yMin] < $cluster_y1} {
                lappend loose "$name in a channel"
            }
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
                if {$loads > 0 && !$tie} { lappend loose "$name/[[$iterm getMTerm] getName] drives a net" }
                continue
            }
            set driver ""
            if {$net ne "NULL"} {
                foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [[$other getInst] getName] } }
            }
            if {![regexp [format {^spare_%s_[0-9]+$} $group] $driver] || ![string match *tie* [[[$block findInst $driver] getMaster] getName]]} {
                lappend loose "$name/[[$iterm getMTerm] getName] is not on a tie of its group"
            }
        }
    }
    set total 0
    set short 0
    dict for {group mix} $spare_groups {
        set want [spare_group_size $mix]
        set have [expr {[dict exists $found $group] ? [dict get $found $group] : 0}]
        incr total $have
        if {$have == 0} {
            fail "spare group $group is missing, its mix $mix has $want cells"
            incr short
        } elseif {$have < $want} {
            fail "spare group $group has $have of the $want cells of its mix $mix"
            incr short
        }
    }
    if {[llength $loose]} {
        fail "[llength $loose] spare cells out of their plan: [join [lrange $loose 0 4] {, }][expr {[llength $loose] > 5 ? " ..." : ""}]"
    }
    if {!$short} {
        pass "$total spare cells in [dict size $spare_groups] groups: [join [lmap {group count} $found {format %s=%d $group $count}] { }]"
    }
}

# SCAN
# Every flop is a scan flop, every scan flop and clock gate has its test enable on the scan enable
# (through buffers and pairs of inverters), and each chain runs from its scan input to its scan output.
proc through_buffers {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT" && !$inverted} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match *_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match *_buf_* $master]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

set plain 0
set scan 0
set bad_enable 0
set scan_masters [dict values $scan_twins]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $spare_pattern [$inst getName]]} continue
    if {[dict exists $scan_twins $master] && [lsearch -regexp $scan_keep_plain [$inst getName]] < 0} {
        if {$plain < 5} { puts "     [$inst getName] is a plain $master" }
        incr plain
    }
    if {$master in $scan_masters || $master eq $clock_gate_master} {
        if {$master ne $clock_gate_master} { incr scan }
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL" || [through_buffers $net] ne $scan_enable} { incr bad_enable }
    }
}
if {$plain} { fail "$plain flops are not swapped" } else { pass "$scan scan flops, none plain" }
if {$bad_enable} { fail "$bad_enable scan flops or clock gates have their test enable off $scan_enable" } else { pass "test enables on $scan_enable" }

# The next scan flop or port after a net, through the buffer trees and inverter pairs of repair. A
# net that crosses the die can sit behind a few dozen of them.
proc chain_step {net scan_out} {
    set nets [list $net 0]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set further {}
        foreach {net inverted} $nets {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst] $inverted] }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $scan_out} { return [list port $scan_out $inverted] }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                # A hardened partition carries the chain from its scan input to the same scan output.
                if {[[$inst getMaster] isBlock] && [regexp {^scan_in(\[[0-9]+\])$} [[$iterm getMTerm] getName] -> bit]} {
                    set out [$inst findITerm scan_out$bit]
                    if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend further [$out getNet] $inverted }
                    continue
                }
                if {[[$iterm getMTerm] getName] ne "A"} continue
                if {[string match *_buf_* $master] || [string match *_dlygate* $master]} {
                    set out [$inst findITerm X]
                    set flip 0
                } elseif {[string match *_inv_* $master]} {
                    set out [$inst findITerm Y]
                    set flip 1
                } else {
                    continue
                }
                if {[$out getNet] ne "NULL"} { lappend further [$out getNet] [expr {$inverted ^ $flip}] }
            }
        }
        set nets $further
    }
    return {}
}

set chained 0
foreach chain $scan_chains {
    lassign $chain scan_in scan_out
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    set ended 0
    while {$length <= $scan} {
        lassign [chain_step $net $scan_out] kind object inverted
        if {$kind ne "" && $inverted} {
            puts "     $scan_in passes an odd number of inverters after $length flops"
            break
        }
        if {$kind eq "port"} { set ended 1; break }
        if {$kind ne "flop"} break
        incr length
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    if {!$ended || !$length} { fail "chain $scan_in does not reach $scan_out" } else { pass "chain $scan_in -> $scan_out, $length flops" }
    incr chained $length
}
if {$chained != $scan} { fail "chains hold $chained of $scan scan flops" }

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: pass"
