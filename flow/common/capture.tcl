# READ CAPTURE FLOPS
# {macro {{pin_x pin_y flop} ...}}: the flops whose D pin a DOUT pin of each macro drives.
proc capture_loads {master_name} {
    global scan_twins
    set block [ord::get_db_block]
    set flop_masters [concat [dict keys $scan_twins] [dict values $scan_twins]]
    set found {}
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getName] ne $master_name} continue
        set loads {}
        foreach iterm [$macro getITerms] {
            if {![string match *DOUT* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lassign [$iterm getAvgXY] found_xy pin_x pin_y
            foreach load [$net getITerms] {
                set flop [$load getInst]
                if {[[$load getMTerm] getName] ne "D" || [[$flop getMaster] getName] ni $flop_masters} continue
                lappend loads [list $pin_x $pin_y $flop]
            }
        }
        dict set found $macro $loads
    }
    return $found
}

# Each goes into the first free row beside its macro's pin edge, under its pin, and is held there
# through global placement.
proc place_capture_flops {master_name halo} {
    set block [ord::get_db_block]
    set rows [$block getRows]
    set ::capture_flops {}

    dict for {macro loads} [capture_loads $master_name] {
        set box [$macro getBBox]
        set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]
        if {![llength $loads]} { puts "capture: no capture flop at [$macro getName]"; continue }

        # The row nearest the pin edge, outside the keep-out.
        set facing_south [expr {abs([lindex $loads 0 1] - [$box yMin]) < abs([lindex $loads 0 1] - [$box yMax])}]
        set target ""
        foreach row $rows {
            set row_box [$row getBBox]
            if {[$row_box xMax] < [$box xMin] || [$row_box xMin] > [$box xMax]} continue
            if {$facing_south} {
                if {[$row_box yMax] > [$box yMin] - $halo_dbu} continue
                if {$target eq "" || [$row_box yMin] > [[$target getBBox] yMin]} { set target $row }
            } else {
                if {[$row_box yMin] < [$box yMax] + $halo_dbu} continue
                if {$target eq "" || [$row_box yMin] < [[$target getBBox] yMin]} { set target $row }
            }
        }
        if {$target eq ""} { error "capture: no row beside [$macro getName]" }
        set row_box [$target getBBox]
        set site_width [[$target getSite] getWidth]

        set next [$row_box xMin]
        foreach load [lsort -integer -index 0 $loads] {
            lassign $load pin_x pin_y flop
            set width [[$flop getMaster] getWidth]
            set x [expr {max($next, (($pin_x - $width / 2 - [$row_box xMin]) / $site_width) * $site_width + [$row_box xMin])}]
            if {$x + $width > [$row_box xMax]} { error "capture: row beside [$macro getName] is full" }
            $flop setOrient [$target getOrient]
            $flop setLocation $x [$row_box yMin]
            $flop setPlacementStatus FIRM
            set next [expr {$x + $width}]
            lappend ::capture_flops $flop
        }
        puts "capture: [llength $loads] flops beside [$macro getName]"
    }
}

# Placement and repair may move them again by a few sites once the rest is placed.
proc release_capture_flops {} {
    foreach flop $::capture_flops { $flop setPlacementStatus PLACED }
}

# Later stages hold the flops where placement left them while the tree and repair place new cells.
proc hold_capture_flops {master_name} {
    set ::capture_flops {}
    dict for {macro loads} [capture_loads $master_name] {
        foreach load $loads {
            set flop [lindex $load 2]
            $flop setPlacementStatus FIRM
            lappend ::capture_flops $flop
        }
    }
    puts "capture: [llength $::capture_flops] flops held"
}

proc report_capture_distance {master_name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    set sum 0.0
    set worst 0.0
    dict for {macro loads} [capture_loads $master_name] {
        foreach load $loads {
            lassign $load pin_x pin_y flop
            lassign [[$flop findITerm D] getAvgXY] found_xy d_x d_y
            set distance [expr {(abs($d_x - $pin_x) + abs($d_y - $pin_y)) / double($dbu)}]
            set sum [expr {$sum + $distance}]
            set worst [expr {max($worst, $distance)}]
            incr count
        }
    }
    if {$count} {
        puts [format "capture: %d flops, DOUT to D %.1f um on average, %.1f um at most" $count [expr {$sum / $count}] $worst]
    }
}
