# ROUTES IN DEF
# {net statement}: the wiring of every routed net of a DEF's NETS section, from its first ROUTED to the
# end of the net, with the names as the DEF spells them.
proc def_routes {def} {
  set file [open $def]
  set routes {}
  set inside 0
  set name ""
  set text ""
  while {[gets $file line] >= 0} {
    if {!$inside} {
      if {[regexp {^NETS } $line]} { set inside 1 }
      continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> next]} {
      set name $next
      set text ""
    }
    if {$text eq "" && [regexp {\+ ROUTED (.*)$} $line -> rest]} {
      set text $rest
    } elseif {$text ne ""} {
      append text " " [string trim $line]
    } else {
      continue
    }
    if {[regexp {;\s*$} $line]} {
      dict set routes $name [string trimright [string trimright $text] ";"]
    }
  }
  close $file
  return $routes
}

# A name as the DEF spells it or as the database holds it.
proc def_net {block name} {
  foreach spelling [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $spelling]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

# One net's wiring rebuilt from a DEF statement, segment by segment, as the DEF reader would.
proc import_route {block net statement} {
  set tech [[$block getDataBase] getTech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set ndr [$net getNonDefaultRule]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $statement]]
  set index 0
  set count [llength $tokens]
  set start 1
  while {$index < $count} {
    set token [lindex $tokens $index]
    if {$start} {
      set layer [$tech findLayer $token]
      if {$layer eq "NULL"} {
        error "routes: unknown layer $token on [$net getName]"
      }
      incr index
      set taper 0
      while {[lindex $tokens $index] in {TAPER TAPERRULE STYLE MASK}} {
        if {[lindex $tokens $index] eq "TAPER"} {
          set taper 1
          incr index
        } else {
          incr index 2
        }
      }
      if {$ndr ne "NULL" && !$taper && [set rule [$ndr getLayerRule $layer]] ne "NULL"} {
        $encoder newPath $layer ROUTED $rule
      } else {
        $encoder newPath $layer ROUTED
      }
      set start 0
      set x ""
      set y ""
      continue
    }
    switch -- $token {
      NEW {
        set start 1
        incr index
      }
      ( {
        set values {}
        incr index
        while {[lindex $tokens $index] ne ")"} {
          lappend values [lindex $tokens $index]
          incr index
        }
        incr index
        lassign $values first second third
        if {$first ne "*"} { set x $first }
        if {$second ne "*"} { set y $second }
        if {$third ne ""} {
          $encoder addPoint $x $y $third
        } else {
          $encoder addPoint $x $y
        }
      }
      RECT {
        lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] left bottom right top
        $encoder addRect $left $bottom $right $top
        incr index 7
      }
      MASK {
        incr index 2
      }
      default {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $token]
          if {$via eq "NULL"} {
            error "routes: unknown via $token on [$net getName]"
          }
          $encoder addVia $via
        }
        incr index
      }
    }
  }
  $encoder end
}

# The wiring of the named nets (all routed nets of the DEF when none are named) taken from a DEF into
# the loaded design. Names are matched without the DEF's escapes. Returns the count of nets taken.
proc import_routes {def {names {}}} {
  set block [ord::get_db_block]
  set routes [def_routes $def]
  set spelled {}
  foreach name [dict keys $routes] {
    dict set spelled [string map {\\ {}} $name] $name
  }
  if {![llength $names]} {
    set names [dict keys $routes]
  }
  set taken 0
  foreach name $names {
    set plain [string map {\\ {}} $name]
    if {![dict exists $spelled $plain]} continue
    set name [dict get $spelled $plain]
    set net [def_net $block $name]
    if {$net eq "NULL"} {
      error "routes: net $name of $def is not in the design"
    }
    import_route $block $net [dict get $routes $name]
    incr taken
  }
  return $taken
}

# ROUTE AGAIN WHAT AN EDIT CHANGED
# $placed holds each cell's master, place and orientation from before the edit. Cells that the edit
# left as they were are locked while the new and resized ones are legalized, so that as few routed
# nets as possible lose their wires; every net on a cell that changed is then routed again.
proc cell_places {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $placed
}

proc legalize_changed {placed} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name] ||
        [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc unroute_changed {placed} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $touched]
}

# The cells that are new or differ in master, place or orientation from $placed.
proc changed_cells {placed} {
  lmap inst [[ord::get_db_block] getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $placed [$inst getName]] && [dict get $placed [$inst getName]] eq $now} continue
    set inst
  }
}

# Of the given nets, those with a wire on the lower layers over one of the cells, where it can shut
# in the cell's pins. The cells are looked up in square bins.
proc nets_over_cells {nets cells {top_layer Metal2} {bin 20000}} {
  set bins {}
  foreach cell $cells {
    set box [$cell getBBox]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
      for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
        dict lappend bins $i,$j [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set top [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set found {}
  set shape [odb::dbShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set over 0
    while {!$over && [$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via ne "NULL" ? [$via getBottomLayer] : [[$shape getVia] getBottomLayer]}]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top} continue
      set left [$shape xMin]
      set bottom [$shape yMin]
      set right [$shape xMax]
      set upper [$shape yMax]
      for {set i [expr {$left / $bin}]} {!$over && $i <= $right / $bin} {incr i} {
        for {set j [expr {$bottom / $bin}]} {!$over && $j <= $upper / $bin} {incr j} {
          if {![dict exists $bins $i,$j]} continue
          foreach box [dict get $bins $i,$j] {
            lassign $box x0 y0 x1 y1
            if {$left < $x1 && $right > $x0 && $bottom < $y1 && $upper > $y0} {
              set over 1
              break
            }
          }
        }
      }
    }
    if {$over} {
      lappend found $net
    }
  }
  return $found
}

# ROUTE WITH HELD NETS
# The router moves any wire that it can reach, and FIXED wires stall it, so held nets are kept by a
# scratch session of the same tool (held_route.tcl). It reads this design's DEF and routes every
# other net around them, and the wiring of the nets to take (all that it routed, if none are named)
# comes back here. Views are {lefs {corner lib ...}}, and the constraints make the route
# timing-driven.
proc route_holding {dir tag held views sdc layers {take {}}} {
  set def $dir/$tag.def
  write_def $def
  set held_file $dir/${tag}_held.txt
  set handle [open $held_file w]
  foreach net $held {
    puts $handle [$net getName]
  }
  close $handle
  lassign $views lefs libs
  set log $dir/$tag.log
  set routed $dir/${tag}_routed.def
  file delete $routed
  set environment [list HELD_DEF=$def HELD_OUT=$routed HELD_DRC=$dir/${tag}_drc.rpt HELD_NETS=$held_file \
                     HELD_BLOCK_LEFS=$lefs HELD_BLOCK_LIBS=$libs HELD_SDC=$sdc HELD_LAYERS=$layers]
  set start [clock seconds]
  if {[catch {exec env {*}$environment [info nameofexecutable] -exit -no_splash flow/common/held_route.tcl >& $log}] ||
      ![file exists $routed]} {
    error "routes: the route around held nets failed, see $log"
  }
  set taken [import_routes $routed [lmap net $take {$net getName}]]
  puts [format "routes: %s, %d nets held, %d routed nets taken back, %d s" $tag [llength $held] $taken \
          [expr {[clock seconds] - $start}]]
  return $dir/${tag}_drc.rpt
}
