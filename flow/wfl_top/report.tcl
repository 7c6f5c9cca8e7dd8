proc report_stage {stage} {
  global build_dir part_master port_register_levels
  set report_dir $build_dir/$stage/reports
  file mkdir $report_dir

  # SLACK
  report_design_area
  foreach corner [dict keys $::corner_libs] {
    puts [format "%s corner: worst slack %.3f ns, total negative slack %.3f ns, hold %.3f ns" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
  }
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $report_dir/setup_slow.rpt
  report_checks -path_delay max -corner slow -format end -group_path_count 100 > $report_dir/setup_slow_ends.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $report_dir/hold_fast.rpt

  # PARTITION PORTS
  set block [ord::get_db_block]
  set out [open $report_dir/port_registers.rpt w]
  puts $out [format "%-10s %-16s %-48s %10s %8s" partition pin register distance_um top_ns]
  set period [get_property [get_clocks core_clk] period]
  set uncertainty [expr {0.03 * $period}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $part_master} {
      continue
    }
    set part [$inst getName]
    set total 0.0
    set count 0
    set worst {0 - -}
    set top_in 0.0
    set top_out 0.0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" || [$mterm getName] eq "clk"} {
        continue
      }
      set pin [$iterm getBBox]
      set nearest {}
      foreach register [registers_at [get_pins $part/[$mterm getName]] [$mterm getIoType]] {
        set box [$register getBBox]
        set distance [expr {[micron [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]]}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance [$register getName]]
        }
      }
      if {$nearest eq ""} {
        continue
      }
      lassign $nearest distance register
      # The top's part of the path: the arrival at an input pin; at an output
      # pin, what the period less the setup uncertainty leaves after the pin's
      # required time.
      set pin_object [get_pins $part/[$mterm getName]]
      set arrival [get_property $pin_object arrival_max_rise]
      set slack [get_property $pin_object slack_max]
      if {[$mterm getIoType] eq "INPUT"} {
        set top_part $arrival
        set top_in [expr {max($top_in, $top_part)}]
      } else {
        set top_part [expr {$period - $uncertainty - $arrival - $slack}]
        set top_out [expr {max($top_out, $top_part)}]
      }
      puts $out [format "%-10s %-16s %-48s %10.1f %8.3f" $part [$mterm getName] $register $distance $top_part]
      set total [expr {$total + $distance}]
      incr count
      if {$distance > [lindex $worst 0]} {
        set worst [list $distance [$mterm getName] $register]
      }
    }
    puts [format "%s: %d pins, nearest register %.0f um on average, %.0f um at worst (%s); top part %.3f ns in, %.3f ns out" \
            $part $count [expr {$count ? $total / $count : 0}] [lindex $worst 0] [lindex $worst 1] $top_in $top_out]
  }
  close $out
}

# CLOCK ARRIVALS
# Mean, least and latest clock arrival of each group of clock pins; at a
# partition pin that is where the partition's own tree starts.
proc report_clock_arrivals {sram_master} {
  global part_master
  set groups [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set clocks [get_property $pin clocks]
    # Spare flops have their clock pin tied, and no clock reaches it.
    if {![llength $clocks]} continue
    set clock [get_name [lindex $clocks 0]]
    if {$master eq $sram_master} {
      dict lappend groups "SRAMs" $pin
    } elseif {$master eq $part_master} {
      dict lappend groups "partition pins" $pin
    } else {
      dict lappend groups "$clock registers" $pin
    }
  }
  foreach corner [dict keys $::corner_libs] {
    dict for {group pins} $groups {
      set values {}
      foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
        if {[regexp {\((?:core|axi)_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
          lappend values [expr {($early + $late) / 2}]
        }
      }
      if {![llength $values]} {
        puts "report: $corner corner, no clock arrival at the $group"
        continue
      }
      puts [format "report: %s corner, %-20s %5d pins, clock %.3f ns mean, %.3f to %.3f ns" $corner $group \
              [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
              [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
}
