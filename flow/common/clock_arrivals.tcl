# ARRIVALS BY GROUP
# Clock pins grouped by unit (the first part of the register's name), with the queue SRAMs and the
# partition pins apart. Mean, least and latest arrival at the slow corner, midway between early and
# late as the skew check takes it.
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if {![regexp {\((?:core|axi)_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc arrival_groups {} {
  global sram_master part_master
  set groups [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    # Spare flops have their clock pin tied, and no clock reaches it.
    if {![llength [get_property $pin clocks]]} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq $sram_master} {
      set group "queue SRAMs"
    } elseif {$master eq $part_master} {
      set group "partition pins"
    } else {
      set group [lindex [split [get_full_name $cell] .] 0]
      if {![string match u_* $group]} {
        set group "other"
      }
    }
    dict lappend groups $group [clock_arrival $pin slow]
  }
  return $groups
}

proc report_arrival_groups {label file} {
  set out [open $file w]
  puts $out [format "%-20s %6s %8s %8s %8s" group pins mean min max]
  dict for {group values} [arrival_groups] {
    set line [format "%-20s %6d %8.3f %8.3f %8.3f" $group [llength $values] \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    puts $out $line
    puts "clock: $label $line"
  }
  close $out
}
