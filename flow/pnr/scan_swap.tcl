source [file dirname [info script]]/load.tcl
read_stage 2_4_pdn

# SEQUENTIAL CELLS
# Only DFFHQN flops have a scan twin here. Any other register or latch would be left off
# the chains, so it stops the flow.
set block [ord::get_db_block]
set db [ord::get_db]
set flops {}
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[0-9]_} $master_name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master_name]} {
    lappend others "[$inst getName] ($master_name)"
  }
}
if {[llength $others]} {
  error "registers without a scan twin: [lrange $others 0 9]"
}

# SCAN REPLACEMENT
# scan_replace fails on this kit, so each flop is rebuilt as the SDFH of the same drive and
# threshold under the same name, keeping its nets. SI stays open until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $flops {
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set module [$inst getModule]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  if {$module ne [$block getTopModule]} {
    $module addInst $scan
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
}
global_connect
puts "scan flops: [llength $flops]"

write_stage 3_1_scan
