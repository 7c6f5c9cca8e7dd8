source flow/common/settings.tcl
source flow/common/scan.tcl
source flow/wfl_top/config.tcl
set_thread_count $thread_count

proc read_top_views {} {
  global part_lef part_lib
  foreach view [concat $part_lef [lmap corner [array names part_lib] {set part_lib($corner)}]] {
    if {![file exists $view]} {
      error "missing partition view $view"
    }
  }
  read_libraries
  read_lef $part_lef
  foreach corner [array names part_lib] {
    read_liberty -corner $corner $part_lib($corner)
  }
}

proc read_top_constraints {} {
  global sdc_file platform_dir dont_use_cells
  if {![file exists $sdc_file]} {
    error "missing constraints $sdc_file"
  }
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

proc open_top_stage {stage} {
  global build_dir
  read_top_views
  read_db $build_dir/$stage/$stage.odb
}

proc registers_at {pin direction} {
  global port_register_levels
  if {$direction eq "INPUT"} {
    set cells [get_fanin -to $pin -startpoints_only -only_cells -levels $port_register_levels -trace_arcs all]
  } else {
    set cells [get_fanout -from $pin -endpoints_only -only_cells -levels $port_register_levels -trace_arcs all]
  }
  set block [ord::get_db_block]
  set found {}
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

proc micron {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {micron} {
  expr {round($micron * [[ord::get_db_block] getDbUnitsPerMicron])}
}
