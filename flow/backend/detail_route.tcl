source [file dirname [info script]]/load.tcl
read_db $pnr/5_1_grt.odb
set_routing

# DETAILED ROUTE
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

if {![design_is_routed]} {
  error "detailed route left unrouted nets"
}

write_backend_stage 5_2_route
