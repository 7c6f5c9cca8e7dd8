source flow/common/settings.tcl
source flow/common/routes.tcl

proc setting {name args} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {![llength $args]} {
    puts "held route: $name is not set"
    exit 1
  }
  return [lindex $args 0]
}

proc net_names {file} {
  set handle [open $file]
  set names [split [string trim [read $handle]] \n]
  close $handle
  return $names
}

set input [setting HELD_DEF]
set output [setting HELD_OUT]
set drc_report [setting HELD_DRC]
set held [net_names [setting HELD_NETS]]
set layers [setting HELD_LAYERS Metal2-TopMetal1]

# VIEWS AND LAYOUT
read_libraries
foreach lef [setting HELD_BLOCK_LEFS {}] {
  read_lef $lef
}
foreach {corner lib} [setting HELD_BLOCK_LIBS {}] {
  read_liberty -corner $corner $lib
}
read_def $input
set block [ord::get_db_block]

# HELD NETS
# The router moves the wires of any net that it can reach, under dont_touch and FIXED alike. A held
# net is made special here, with its shapes as special wires, which the router must route around.
# This session is read from the DEF because the same edit on a database read from .odb crashes.
set shapes 0
foreach name $held {
  set net [def_net $block $name]
  if {$net eq "NULL"} {
    puts "held route: no net $name"
    exit 1
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "held route: held net $name has no wire"
    exit 1
  }
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}
puts "held route: [llength $held] nets held with $shapes shapes"

# TIMING
# The router weighs nets by slack where the constraints are given.
if {[setting HELD_SDC none] ne "none"} {
  read_sdc $env(HELD_SDC)
  source $platform_dir/setRC.tcl
  set_propagated_clock [all_clocks]
}

# ROUTE
# Antennas are cured with metal alone, since a diode put in here would not be in the design that
# takes the wiring.
set_routing_layers -signal $layers -clock $layers
hook_global_route -allow_congestion
detailed_route -output_drc $drc_report -bridge_antennas

# The held nets go out plain and without wires, so that the DEF lends only what was routed here.
foreach name $held {
  set net [def_net $block $name]
  $net destroySWires
  $net clearSpecial
}
write_def $output
puts "held route: PASS"
