source [file dirname [info script]]/../pnr/load.tcl
source [file dirname [info script]]/settings.tcl
suppress_message STA 1111

set pnr $build/pnr
set reports $pnr/reports
file mkdir $reports

# LIBRARIES
# Each corner is named after its Liberty files (SS, TT, FF).
proc read_corner_libraries {corners} {
  set ::stage_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
      foreach lib [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2[12]*.lib*]] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# STAGES
# Once the tree is built, at_mean_arrival in the SDC ties each port budget to a register clock
# pin, so ::clock_tree_built must be set before the SDC is read.
# With a SPEF, the parasitics are read ahead of the SDC, as sign-off reads them: at_mean_arrival
# picks its reference register from the arrivals that the session holds when the SDC is read.
proc read_backend_stage {file corners {sdc ""} {spef ""}} {
  read_db $file
  read_corner_libraries $corners
  if {$spef ne ""} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
  read_sdc [expr {$sdc eq "" ? $::env(SDC) : $sdc}]
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
  cut_lockup_crossings
  read_parasitics_model
  set_routing
  set_dont_use $::dont_use
}

# The flow SDC leaves scan_en free, so the lockup latches join core_clk and lane_rclk in a
# functional path that no mode has. Those paths are live only on test_clk, which stays timed.
proc cut_lockup_crossings {} {
  set outputs [get_pins -quiet scan_chain_*_lockup_*/Q]
  if {![llength $outputs] || [llength [get_clocks -quiet {core_clk lane_rclk}]] != 2} {
    return
  }
  set_false_path -from [get_clocks core_clk] -through $outputs -to [get_clocks lane_rclk]
  set_false_path -from [get_clocks lane_rclk] -through $outputs -to [get_clocks core_clk]
}

proc report_slacks {label} {
  foreach corner $::stage_corners {
    puts [format "%s, %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min]]
  }
}

proc write_backend_stage {name} {
  write_db $::pnr/$name.odb
}
