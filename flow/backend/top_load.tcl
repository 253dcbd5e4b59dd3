source [file dirname [info script]]/../pnr/load.tcl
source [file dirname [info script]]/top_settings.tcl
suppress_message STA 1111

set pnr $build/pnr
set reports $pnr/reports
set lane_views $::env(LANE_VIEWS)
file mkdir $reports

# LIBRARIES
# Each corner is named after its Liberty files. The SRAM has a typical view only, which the SDC
# derates by 10%, and the lane view is the one written for that corner.
proc read_corner_libraries {corners} {
  set ::stage_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
      foreach lib [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2[12]*.lib*]] {
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner $::platform/lib/NLDM/$::sram_master.lib
    read_liberty -corner $corner $::lane_views/ptf_lane_[string tolower $corner].lib
  }
}

# STAGES
# Once the tree is built, at_mean_arrival in the SDC ties each port budget to a register clock
# pin, so ::clock_tree_built must be set before the SDC is read.
# With a SPEF, the parasitics are read ahead of the SDC, as sign-off reads them: at_mean_arrival
# picks its reference register from the arrivals that the session holds when the SDC is read, and
# on placement estimates it picked one 34 ps later than sign-off's (core_rst_n in shift mode read
# +13.4 ps at FF against sign-off's -23.8 ps).
set top_flow_dir [file dirname [info script]]
proc read_top_stage {file corners {sdc ""} {spef ""}} {
  read_db $file
  read_corner_libraries $corners
  if {$spef ne ""} {
    source $::top_flow_dir/top_net_names.tcl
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

# The flow SDC leaves scan_en free, so the lockup latches of the top's chains put functional
# clocks on shift paths that no mode has. Those paths stay timed on test_clk.
proc cut_lockup_crossings {} {
  set outputs [get_pins -quiet scan_chain_*_lockup_*/Q]
  if {![llength $outputs]} {
    return
  }
  set functional [get_clocks {core_clk hclk lane_rclk_*}]
  set_false_path -from $functional -through $outputs -to $functional
}

proc report_slacks {label} {
  foreach corner $::stage_corners {
    puts [format "%s, %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min]]
  }
}

proc write_top_stage {name} {
  write_db $::pnr/$name.odb
}

# CLOCK ARRIVALS
# The lane's own registers follow its core_clk pin by the clock tree path of its timing view.
proc lane_insertion {corner} {
  set file [open $::lane_views/ptf_lane_[string tolower $corner].lib]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  set delays {}
  foreach kind {min max} {
    set pattern [format {%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $kind]
    if {![regexp -start $start $pattern $text -> delay]} {
      error "no $kind clock tree path on core_clk in the $corner lane view"
    }
    lappend delays $delay
  }
  return $delays
}

# Arrivals are the mean of early and late at each clock pin, as sign-off takes them, in ps.
proc pin_arrivals {pins clock corner} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $times $clock $corner]} {
      lappend arrivals [expr {[dict get $times $clock $corner] * 1e12}]
    }
  }
  return $arrivals
}

proc span {values} {
  return [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc report_clock_arrivals {label} {
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == ptf_lane"] -filter "name == core_clk"]
  set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master"] -filter "name == clk"]
  foreach corner $::stage_corners {
    set top {}
    dict for {pin times} $registers {
      lappend top [expr {[dict get $times $corner] * 1e12}]
    }
    set lanes [pin_arrivals $lane_pins core_clk $corner]
    lassign [lane_insertion $corner] low high
    set inside [list [expr {[tcl::mathfunc::min {*}$lanes] + $low}] [expr {[tcl::mathfunc::max {*}$lanes] + $high}]]
    set srams [pin_arrivals $sram_pins core_clk $corner]
    set all [concat $top $inside $srams]
    puts [format "%s, %s, core_clk: top registers %s ps, lane pins %s ps, lane registers %s ps, SRAM pins %s ps, insertion %.1f ps, skew %.1f ps" \
      $label $corner [span $top] [span $lanes] [span $inside] [span $srams] \
      [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
}
