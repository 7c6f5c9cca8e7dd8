source flow/wfl_top/session.tcl
open_top_stage pins

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The supply ports are made ahead of the grid, because no port can be added
# once it is built.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
}

# TOP GRID
# TopMetal1 pairs are close enough that each strip gets at least two of them.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $top1_strap_width -pitch $top1_strap_pitch \
  -spacing [expr {$top1_strap_pitch / 2 - $top1_strap_width}] -offset 8.0
add_pdn_stripe -grid top -layer TopMetal2 -width $top2_strap_width -pitch $top2_strap_pitch \
  -spacing [expr {$top2_strap_pitch / 2 - $top2_strap_width}] -offset 20.0 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# QUEUE SRAMS
# Metal5 crosses the macros' Metal4 supply stripes, and leaves most of its
# tracks over them to the east-west routes of the top.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# PARTITIONS
define_pdn_grid -name partition -macro -cells $part_master -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# TopMetal1 over a partition holds the partition's own straps, so obstructions
# keep the top's straps off it while the grid is built.
set top1 [[ord::get_db_tech] findLayer TopMetal1]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $part_master} {
    set box [$inst getBBox]
    lappend keep_outs [odb::dbObstruction_create $block $top1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

pdngen

foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}

# SUPPLY PINS
# Each TopMetal2 strap is fed at its two ends on the west and east die edges,
# where the chip's mesh goes on.
set top2 [[ord::get_db_tech] findLayer TopMetal2]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  set ends 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top2} {
        continue
      }
      foreach x0 [list 0 [expr {[dbu $die_width] - [dbu $supply_pin_length]}]] {
        if {[$box xMin] > $x0 || [$box xMax] < $x0 + [dbu $supply_pin_length]} {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top2 $x0 [$box yMin] [expr {$x0 + [dbu $supply_pin_length]}] [$box yMax]
        $pin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  if {$ends == 0} {
    error "$name has no TopMetal2 strap that reaches the die edges"
  }
  puts "$name: $ends TopMetal2 strap ends"
}

check_power_grid -net VDD
check_power_grid -net VSS
save_stage $design_name pdn
