# Global route's layer adjustments for the top, set ahead of global route
# only. The floorplan's settings (flow/cr_top/fastroute.tcl) stay as they
# are, since global placement reads them from the database too.
#
# With 0.20 on M2 and 0.10 above, the first route ends without overflow
# only after its extra congestion iterations, and the incremental route
# after repair_design, which has none, can end congested (GRT-0116; run
# release-9). A little more of each layer for global route leaves the
# incremental routes room.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3-M7 0.05
puts "pre_grt: global route's layer adjustments M2 0.15, M3-M7 0.05"
