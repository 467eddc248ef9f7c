source [file join [file dirname [info script]] kit.tcl]

# DESIGN
read_db $build_dir/1_floorplan.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# GLOBAL PLACEMENT
global_placement -timing_driven -density $placement_density

# REGISTER CLONING
# Before the chains are stitched, so that the copies join them.
estimate_parasitics -placement
source $flow_dir/clone.tcl

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# PORT BUFFERS
# After the stitch, which connects the scan outputs to their last flip-flops.
# Each port that switches meets one buffer, so the design that places the block
# sees a buffer and no logic at every port; the clock ports are left to the tree.
# The net between a port and its buffer is then kept from the later repairs,
# whose buffers for hold, load and fanout would otherwise go on that net beside
# or before the port buffer. The repairs may still size the port buffers.
buffer_ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc is_buffer_master {master} {
  get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer
}

# buffer_ports takes a port that meets only buffers as buffered, as scan_en at
# the root of its scan-enable tree; such a port gets one buffer of its own at
# its pin, between it and all that its net joined.
proc buffer_port {bterm master} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master ${name}_port_buffer]
  set inner [odb::dbNet_create $block ${name}_port_side]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set outer_pin [expr {[$bterm getIoType] eq "INPUT" ? "A" : "X"}]
  set inner_pin [expr {$outer_pin eq "A" ? "X" : "A"}]
  [$buffer findITerm $outer_pin] connect $net
  [$buffer findITerm $inner_pin] connect $inner
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set added_port_buffers 0
set kept_port_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set cells [$net getITerms]
  if {[llength $cells] != 1 || ![is_buffer_master [[[lindex $cells 0] getInst] getMaster]]} {
    buffer_port $bterm $port_buffer_master
    incr added_port_buffers
  }
  $net setDoNotTouch 1
  incr kept_port_nets
}
puts "port buffers: $added_port_buffers added after buffer_ports, $kept_port_nets port nets kept from repair"

# PASS-THROUGH INPUTS
# Each pass-through input crosses about 900 um to its stage-1 register. The
# buffer at the port is a buf_4 that no repair may change, and a second buffer
# stands at the register's D pin with the long net between them kept from
# repair. Hold delay can then go only on the short net at the register: hold
# repair had sized the port buffers into delay cells, and later put buf_1
# cells beside the port, either way with slews of up to 1.5 ns at stage 1.
set block [ord::get_db_block]
set passthru_port_master [[ord::get_db] findMaster sg13g2_buf_4]
set passthru_register_master [[ord::get_db] findMaster sg13g2_buf_1]
set passthru_inputs 0
foreach port [get_ports {pt_in_data* pt_in_valid}] {
  set name [string map {[ _ ] _} [get_full_name $port]]
  set port_buffer [[lindex [[[$block findBTerm [get_full_name $port]] getNet] getITerms] 0] getInst]
  $port_buffer swapMaster $passthru_port_master
  $port_buffer setDoNotTouch 1

  set long_net [[$port_buffer findITerm X] getNet]
  set short_net [odb::dbNet_create $block ${name}_stage1]
  set register_buffer [odb::dbInst_create $block $passthru_register_master ${name}_stage1_buffer]
  set x 0
  set y 0
  foreach iterm [$long_net getITerms] {
    if {[$iterm isInputSignal]} {
      set group [[$iterm getInst] getGroup]
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      $iterm disconnect
      $iterm connect $short_net
    }
  }
  set count [llength [$short_net getITerms]]
  [$register_buffer findITerm A] connect $long_net
  [$register_buffer findITerm X] connect $short_net
  $register_buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $register_buffer setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $register_buffer
  }
  $long_net setDoNotTouch 1
  incr passthru_inputs
}
puts "pass-through inputs: $passthru_inputs with a [$passthru_port_master getName] at the port\
  and a [$passthru_register_master getName] at stage 1"

source $flow_dir/groups.tcl
source $flow_dir/reset_tree.tcl
source $flow_dir/spares.tcl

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
