source [file join [file dirname [info script]] kit.tcl]

# DESIGN
read_db $build_dir/1_floorplan.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# GLOBAL PLACEMENT
# A target density a little above the cells' share of the free rows keeps related
# logic close: at 0.60 the cells spread evenly, but worst setup slack fell by 0.2 ns.
set placement_density 0.66
global_placement -timing_driven -density $placement_density

# REGISTER CLONING
# Before the chains are stitched, so that the copies join them.
estimate_parasitics -placement
source $flow_dir/clone.tcl

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# LEGAL PLACEMENT AND REPAIR
# Both corners are loaded, so each repair sees the slow and the fast one together.
# Hold is left to the stage after the clock tree, since ideal clocks misstate it.
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
clone_measure after
repair_timing -setup
detailed_placement
check_placement

# SUPPLY PINS
# The scan-enable tree and the repair buffers join the supply nets by the rules of the floorplan.
global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "place: $net has shapes or cells off the grid"
  }
}

# CHECKPOINT
write_db $build_dir/2_place.odb
write_def $build_dir/2_place.def

# REPORTS
# Slack at both corners, utilization, density by region and the place of each unit,
# then a trial global route of a copy for the crowded places.
source $flow_dir/place_report.tcl
clone_measure final
clone_record $build_dir/clones.tsv $build_dir/clone_candidates.tsv $build_dir/clones.rpt
pnr_report_routability $build_dir/2_place.congestion.rpt
