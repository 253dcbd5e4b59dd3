# Earliest and latest arrival at a pin from the rising edge of a clock, as clock or as data, in ps.
# A clock pin counts its rising transition only.
proc arrival_window {pin clock kind} {
  set vertex [lindex [$pin vertices] 0]
  set edges [expr {$kind eq "clock" ? "rise" : "rise fall"}]
  set window {}
  foreach side {min max} {
    set times {}
    foreach edge $edges {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ } $tag -> name] || $name ne $clock} {
          continue
        }
        if {[string match "*(clock prop)*" $tag] == ($kind eq "clock")} {
          lappend times [expr {[$path arrival] * 1e12}]
        }
      }
      $paths finish
    }
    if {![llength $times]} {
      error "[get_full_name $pin] has no $side $kind arrival of $clock"
    }
    lappend window [tcl::mathfunc::$side {*}$times]
  }
  return $window
}

set records [open $out/gray.tsv w]

# The write pointer leaves on the lane clock and the read pointer on the core clock.
foreach lane $partitions {
  set prefix [expr {$lane eq "" ? "" : "$lane/"}]
  set clocks [dict create write lane_rclk read core_clk]
  if {$lane ne ""} {
    regexp {(\d+)$} $lane -> index
    dict set clocks write lane_rclk_$index
  }
  dict for {pointer clock} $clocks {
    set captures [get_pins ${prefix}u_elastic/u_${pointer}_pointer_sync/*/D]
    set sources [get_cells ${prefix}u_elastic/${pointer}_gray*]
    if {[llength $sources] != 4} {
      error "${prefix}u_elastic has [llength $sources] $pointer pointer flops, not 4"
    }
    foreach source $sources {
      regexp {_gray\[(\d+)\]} [get_full_name $source] -> bit
      set clock_pin [get_pins [get_full_name $source]/CLK]
      set ends [find_timing_paths -from $clock_pin -to $captures -path_delay max -group_path_count 4]
      if {[llength $ends] != 1} {
        error "[get_full_name $source] reaches [llength $ends] synchronizer inputs"
      }
      set capture [[lindex $ends 0] pin]
      set clock_late [lindex [arrival_window $clock_pin $clock clock] 1]
      lassign [arrival_window $capture $clock data] data_early data_late
      puts $records [join [list bit [expr {$lane eq "" ? $level : $lane}] $pointer $bit $clock_late \
        [expr {$data_late - $clock_late}] $data_early $data_late \
        [get_full_name $source] [get_full_name $capture]] \t]
    }
  }
}
close $records
