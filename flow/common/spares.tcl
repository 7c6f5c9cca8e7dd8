# SPARE MIXES
# Spare cells serve changes made in the metal layers alone. Every spare is named spare_GROUP_N, so
# that one pattern finds them for the scan chains, the clock gate count and the size comparison.
set spare_pattern spare_*
set spare_tie_fanout 8                    ;# the library's fanout limit binds tie nets too
set spare_mixes {
    small {
        sg13g2_sdfrbpq_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 2 sg13g2_xnor2_1 1 sg13g2_buf_4 1
        sg13g2_a22oi_1 1 sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_nand3_1 1 sg13g2_nor3_1 1
        sg13g2_buf_2 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_2 1
    }
    queue {
        sg13g2_sdfrbpq_1 1 sg13g2_buf_8 10 sg13g2_mux2_1 1 sg13g2_xor2_1 6 sg13g2_xnor2_1 5
        sg13g2_a21oi_1 10 sg13g2_o21ai_1 2 sg13g2_nand3_1 2 sg13g2_buf_2 2 sg13g2_nand2_1 8
        sg13g2_nor2_1 4 sg13g2_inv_1 6
    }
    registers {
        sg13g2_sdfrbpq_1 1 sg13g2_mux2_1 2 sg13g2_buf_4 2 sg13g2_xor2_1 1 sg13g2_a22oi_1 3
        sg13g2_a21oi_1 2 sg13g2_o21ai_1 5 sg13g2_nand3_1 4 sg13g2_nor3_1 2 sg13g2_buf_2 2
        sg13g2_nand2_1 18 sg13g2_nor2_1 9 sg13g2_inv_1 10
    }
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi

proc spare_inputs {master} {
    lmap mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        $mterm getName
    }
}

proc spare_is_flop {master} { expr {[$master findMTerm CLK] ne "NULL"} }

# Gates share tie cells, at most spare_tie_fanout inputs a tie. Each flop has a tie of its own, and
# each group one tie-high cell besides.
proc spare_group_size {mix} {
    global spare_mixes spare_tie_fanout
    set db [ord::get_db]
    set gates 0
    set flops 0
    set pins 0
    dict for {name count} [dict get $spare_mixes $mix] {
        set master [$db findMaster $name]
        if {[spare_is_flop $master]} {
            incr flops $count
        } else {
            incr gates $count
            incr pins [expr {$count * [llength [spare_inputs $master]]}]
        }
    }
    set ties [expr {($pins + $spare_tie_fanout - 1) / $spare_tie_fanout + $flops + 1}]
    expr {$gates + $flops + $ties}
}

# FREE SITES
# Each row's free stretches, left by placed cells, hard blockages and regions. Only rows whose name
# matches one of the keep patterns and none of the skip patterns are mapped. An empty map leaves
# out what stands on the rows.
proc map_free_sites {{skip {}} {keep *} {empty 0}} {
    set block [ord::get_db_block]
    set ::free_rows {}
    set taken {}
    foreach row [$block getRows] {
        set name [$row getName]
        if {[llength [lmap pattern $skip { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
        if {![llength [lmap pattern $keep { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
        set box [$row getBBox]
        lappend ::free_rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] {}]
        dict set taken [$box yMin] {}
    }
    if {![llength $::free_rows]} { error "no row to map" }
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set ys [lsort -integer [dict keys $taken]]

    set boxes {}
    if {$empty} { set boxes_of_cells {} } else { set boxes_of_cells [$block getInsts] }
    foreach inst $boxes_of_cells {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$y1 - $y0 <= $height && [dict exists $taken $y0]} {
            dict lappend taken $y0 [list $x0 $x1]
            continue
        }
        foreach y $ys {
            if {$y + $height > $y0 && $y < $y1} { dict lappend taken $y [list $x0 $x1] }
        }
    }

    set index 0
    foreach row $::free_rows {
        lassign $row y x0 x1
        set free {}
        set at $x0
        foreach span [lsort -integer -index 0 [dict get $taken $y]] {
            lassign $span a b
            if {$b <= $at || $a >= $x1} continue
            if {$a > $at} { lappend free $at [expr {min($a, $x1)}] }
            set at [expr {max($at, $b)}]
        }
        if {$at < $x1} { lappend free $at $x1 }
        lset ::free_rows $index 5 $free
        incr index
    }
}

# The free site nearest to a point (dbu) for a cell of the given width, by the sum of the distances
# in x and y, with the cell between x_lo and x_hi if they are given. The site is taken out of the
# map. Returns the cell's origin and its row's orientation, or nothing.
proc take_free_site {x y width {x_lo ""} {x_hi ""}} {
    set order [lsort -integer -index 1 [lmap row $::free_rows { list [incr i] [expr {abs([lindex $row 0] - $y)}] }]]
    set best ""
    set best_cost 0
    foreach item $order {
        lassign $item number dy
        if {$best ne "" && $dy >= $best_cost} break
        set index [expr {$number - 1}]
        lassign [lindex $::free_rows $index] row_y row_x0 row_x1 site orient free
        foreach {a b} $free {
            if {$x_lo ne ""} { set a [expr {max($a, $x_lo)}] }
            if {$x_hi ne ""} { set b [expr {min($b, $x_hi)}] }
            set low [expr {$row_x0 + (($a - $row_x0 + $site - 1) / $site) * $site}]
            set high [expr {$row_x0 + (($b - $width - $row_x0) / $site) * $site}]
            if {$b - $width < $row_x0 || $low > $high} continue
            set want [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $site) * $site}]
            set at [expr {min(max($want, $low), $high)}]
            set cost [expr {abs($at + $width / 2 - $x) + $dy}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $index $at]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} { return "" }

    lassign $best index at
    set free [lindex $::free_rows $index 5]
    set split {}
    foreach {a b} $free {
        if {$at >= $a && $at + $width <= $b} {
            if {$at > $a} { lappend split $a $at }
            if {$at + $width < $b} { lappend split [expr {$at + $width}] $b }
        } else {
            lappend split $a $b
        }
    }
    lset ::free_rows $index 5 $split
    list $at [lindex $::free_rows $index 0] [lindex $::free_rows $index 4]
}

# GROUPS
# A group is placed around a point (um) on the nearest free sites, widest cells first. Its gates and
# their ties are dont_touch. Its flops are left free, because a dont_touch flop stops the tree
# builder. Their clock is tied, so the tree never reaches them.
proc spare_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} { error "spares: cannot make $name" }
    set spot [take_free_site $x $y [$master getWidth]]
    if {$spot eq ""} { error "spares: no free site for $name" }
    lassign $spot at row_y orient
    $inst setOrient $orient
    $inst setLocation $at $row_y
    $inst setPlacementStatus FIRM
    return $inst
}

proc place_spare_group {group mix x y} {
    global spare_mixes spare_tie_fanout spare_tie_low spare_tie_high
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]

    set masters {}
    dict for {name count} [dict get $spare_mixes $mix] {
        for {set i 0} {$i < $count} {incr i} { lappend masters [$db findMaster $name] }
    }
    set masters [lsort -integer -decreasing -command {apply {{a b} { expr {[$a getWidth] - [$b getWidth]} }}} $masters]
    set number 0
    set cells {}

    # Gates
    set gate_pins {}
    foreach master $masters {
        set inst [spare_cell $master spare_${group}_$number $x $y]
        incr number
        lappend cells $inst
        if {[spare_is_flop $master]} continue
        foreach pin [spare_inputs $master] { lappend gate_pins [$inst findITerm $pin] }
    }

    # Ties
    set held {}
    set tie_low [$db findMaster $spare_tie_low]
    set tie_pin [lindex [lmap mterm [$tie_low getMTerms] {
        if {[$mterm getIoType] ne "OUTPUT"} continue
        $mterm getName
    }] 0]
    set ties 0
    for {set start 0} {$start < [llength $gate_pins]} {incr start $spare_tie_fanout} {
        set tie [spare_cell $tie_low spare_${group}_$number $x $y]
        incr number
        set net [odb::dbNet_create $block spare_${group}_tie$ties]
        incr ties
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $gate_pins $start [expr {$start + $spare_tie_fanout - 1}]] { $iterm connect $net }
        lappend held $tie $net
    }
    foreach inst $cells {
        if {![spare_is_flop [$inst getMaster]]} continue
        set tie [spare_cell $tie_low spare_${group}_$number $x $y]
        incr number
        set net [odb::dbNet_create $block spare_${group}_tie$ties]
        incr ties
        [$tie findITerm $tie_pin] connect $net
        foreach pin [spare_inputs [$inst getMaster]] { [$inst findITerm $pin] connect $net }
    }
    set high [spare_cell [$db findMaster $spare_tie_high] spare_${group}_$number $x $y]
    incr number
    lappend held $high
    foreach inst $cells {
        if {![spare_is_flop [$inst getMaster]]} { lappend held $inst }
    }
    foreach object $held { $object setDoNotTouch 1 }

    set size [spare_group_size $mix]
    if {$number != $size} { error "spares: group $group has $number cells, its mix $mix gives $size" }
    puts [format "spares: %-12s %3d cells of mix %s around %.1f %.1f um" $group $number $mix \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    return $number
}

# The centre (um) of the placed cells whose names match a regular expression.
proc spare_anchor {pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp -- $pattern [$inst getName]] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {!$count} { error "spares: no placed cell matches $pattern" }
    list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]
}
