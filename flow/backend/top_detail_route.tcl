source [file dirname [info script]]/top_load.tcl
read_db $pnr/5_1_grt.odb

# DETAILED ROUTE
detailed_route \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer($level) \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

if {![design_is_routed]} {
  error "detailed route left unrouted nets"
}

write_top_stage 5_2_route
