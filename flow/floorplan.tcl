source [file join [file dirname [info script]] kit.tcl]

# DESIGN
read_verilog $::env(FLOW_NETLIST)
link_design mwi

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [expr {[$core_site getWidth] / double($dbu)}]
set row_height [expr {[$core_site getHeight] / double($dbu)}]

proc master_area {master} {
  global dbu
  expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}
}

# MEASURED AREA
# Standard cells and SRAMs as synthesized, and the growth of every flip-flop into its scan twin.
set cell_area 0.0
set sram_area 0.0
set scan_growth 0.0
set clock_sinks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set name [$master getName]
  if {[regexp {^sg13g2_dfrbp} $name]} {
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_dfrbp} $name sg13g2_sdfrbp]]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    incr clock_sinks
  } elseif {$name eq "sg13g2_slgcp_1"} {
    incr clock_sinks
  }
}

# ALLOWANCE FOR THE CLOCK TREE AND REPAIR
# The kit's fanout limit of 8 gives one leaf buffer to every 8 sinks and one more
# level for every 8 of those, so about sinks / 7 buffers of sg13g2_buf_8.
# Repair of slew, fanout and timing has added 10 to 15% to the logic of blocks of
# this size in the kit; 12% of the synthesized cells is set aside for it.
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set tree_area [expr {ceil($clock_sinks / 7.0) * [master_area $clock_buffer]}]
set repair_area [expr {0.12 * $cell_area}]
set allowance [expr {$scan_growth + $tree_area + $repair_area}]

# OUTLINE
# Rows and sites of the core are the outline's settings. The die is a 2:1
# rectangle; the margin around the core leaves the edge pins room for their
# first via.
set target_utilization 0.62
set margin_x [expr {20 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_height [expr {$core_rows * $row_height + 2 * $margin_y}]
set die_width [expr {$core_sites * $site_width + 2 * $margin_x}]
set core_area [expr {$core_rows * $row_height * $core_sites * $site_width}]

puts [format "OUTLINE cells %.0f um2, scan %.0f, tree %.0f (%d sinks), repair %.0f, SRAMs %.0f um2" \
  $cell_area $scan_growth $tree_area $clock_sinks $repair_area $sram_area]
puts [format "OUTLINE core %.0f um2, %.1f%% by the synthesized cells and allowance: die %.2f x %.2f um, %d rows of %d sites" \
  $core_area [expr {100 * ($cell_area + $allowance + $sram_area) / $core_area}] $die_width $die_height $core_rows $core_sites]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# The outline figures go with the design, so that the checks read the same allowance.
foreach {key value} [list cell_area $cell_area scan_growth $scan_growth tree_area $tree_area \
                          repair_area $repair_area sram_area $sram_area target_utilization $target_utilization] {
  odb::dbDoubleProperty_create $block floorplan_$key $value
}

# TRACKS
# Metal1 to Metal5 on the cells' own grid (0.48 x, 0.42 y) in place of the LEF pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# MACROS
# North row B0 B1 P0 B2 and south row B3 B4 P1, so that P0 lies over P1 and both
# ping-pong halves sit where the vertical pass meets the window. All pins are on the
# macro's bottom edge: the north row keeps R0 and the south row is mirrored (MX), so
# that every pin row faces the standard-cell band. Each row starts at the west core
# edge and is flush with its north or south core edge. The 40 um gaps keep the end
# pins of neighbouring macros apart for their escape on Metal2 and Metal3. The rows
# are the outline's setting macro_rows, by SRAM group (flow/macros.tcl); the macros
# of a two-macro group stand side by side, group_gap_sites apart.
source $flow_dir/macros.tcl
set groups [sram_groups $block]
if {[dict size $groups] != 7} {
  error "floorplan: expected 5 banks and 2 ping-pong halves, found the SRAM groups [dict keys $groups]"
}
check_macro_rows $groups

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set macro_gap [expr {84 * $site_width}]
set group_gap [expr {$group_gap_sites * $site_width}]

# The macros of a row from west to east, groups in the row's order
proc row_macros {row_groups} {
  global groups
  concat {*}[lmap group $row_groups {dict get $groups $group}]
}

proc place_row {row_groups edge} {
  global groups dbu core_lx core_ly core_uy macro_gap group_gap
  set x $core_lx
  foreach group $row_groups {
    set members [dict get $groups $group]
    foreach inst $members {
      set master [$inst getMaster]
      set y [expr {$edge eq "north" ? $core_uy - [$master getHeight] / double($dbu) : $core_ly}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [row_orientation $edge] -exact
      set gap [expr {$inst eq [lindex $members end] ? $macro_gap : $group_gap}]
      set x [expr {$x + [$master getWidth] / double($dbu) + $gap}]
    }
  }
}

dict for {edge row_groups} $macro_rows {
  place_row $row_groups $edge
}

# ROWS, HALOS AND GAPS
# Rows stop 5 um short of the pin edge, where the capture registers and the address
# drivers meet the pins, and a hard blockage fills each gap between two macros.
# Rows also stop 5 um short of the macros' sides: the SRAMs' buried n-layer and
# n-wells reach close to their side edges, and a cell or filler well 1 um away
# broke the kit's well spacing (NBL.c 3.2 um, NBL.d 2.2 um, NW.b1 1.8 um).
set pin_halo 5.0
set side_halo 5.0
cut_rows -halo_width_x $side_halo -halo_width_y $pin_halo -row_min_width $macro_gap
dict for {edge row_groups} $macro_rows {
  set row [row_macros $row_groups]
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set y_low [expr {max([$west_box yMin] / double($dbu) - $pin_halo, $core_ly)}]
    set y_high [expr {min([$west_box yMax] / double($dbu) + $pin_halo, $core_uy)}]
    create_blockage -region [list [expr {[$west_box xMax] / double($dbu)}] $y_low \
                                  [expr {[$east_box xMin] / double($dbu)}] $y_high]
  }
}

# PINS
# Every signal pin goes where the pin order file puts it, on its layer, and none
# faces an SRAM within 100 um of its edge. The file's pins and the netlist's
# ports must be the same set.
source $flow_dir/pin_order.tcl
set pin_order [read_pin_order $flow_dir/$pin_order_file $dbu]

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set listed [lmap entry $pin_order {lindex $entry 0}]
set missing {}
foreach name $ports {
  if {$name ni $listed} {
    lappend missing $name
  }
}
set unknown {}
foreach name $listed {
  if {$name ni $ports} {
    lappend unknown $name
  }
}
if {[llength $missing] || [llength $unknown]} {
  error "floorplan: ports without a place in the pin order: [lrange $missing 0 9]; listed pins without a port: [lrange $unknown 0 9]"
}

set pin_reach [expr {round(100 * $dbu)}]
set pin_keepout [expr {round($pin_halo * $dbu)}]
set macros [concat {*}[dict values $groups]]
foreach entry $pin_order {
  lassign $entry name interface edge layer position
  set macro [pin_facing_macro $block $macros $edge $position $pin_reach $pin_keepout]
  if {$macro ne ""} {
    error "floorplan: $name of $interface faces $macro"
  }
  set along [expr {$position / double($dbu)}]
  switch $edge {
    west {set location [list 0 $along]}
    east {set location [list $die_width $along]}
    south {set location [list $along 0]}
    north {set location [list $along $die_height]}
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# The pin placer moves a pin onto the nearest free track, so each one is read back.
foreach entry $pin_order {
  lassign $entry name interface edge layer position
  lassign [pin_layout $block [$block findBTerm $name]] placed_edge placed_layer placed_position
  if {$placed_edge ne $edge || $placed_layer ne $layer || abs($placed_position - $position) > 1} {
    error [format "floorplan: %s is on the %s edge at %.3f um on %s, not on the %s edge at %.3f um on %s" \
      $name $placed_edge [expr {$placed_position / $dbu}] $placed_layer $edge [expr {$position / double($dbu)}] $layer]
  }
}
puts "PINS [llength $pin_order] signal pins placed from the pin order"

# REGIONS
# A region holds the cells whose names begin with one of the prefixes; other cells
# may share it. Names are compared with dots for the hierarchy and no escapes.
proc plain_name {name} {
  string map {/ . \\ {}} $name
}

proc cell_region {name x_low y_low x_high y_high prefixes} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set cell_name [plain_name [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $cell_name] == 0} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "floorplan: no cell for region $name"
  }
  puts [format "REGION %s x %.0f to %.0f, y %.0f to %.0f um: %d cells" $name $x_low $x_high $y_low $y_high $count]
}

# CAPTURE REGISTERS
# The SRAM's read data leaves about 0.15 ns at the slow corner, so the capture
# register of each wrapper and its clock gate take a 20 um strip along the pin edge,
# just past the halo. Timing-driven placement alone left some of them 200 um away.
# The strip of a two-macro wrapper runs along both pin edges and the gap between them.
set capture_depth 20.0
dict for {group members} $groups {
  set inst [lindex $members 0]
  set box [$inst getBBox]
  set x_high [expr {[[[lindex $members end] getBBox] xMax] / double($dbu)}]
  set wrapper [sram_wrapper $inst]
  if {[$inst getOrient] eq "R0"} {
    set y_high [expr {[$box yMin] / double($dbu) - $pin_halo}]
    set y_low [expr {$y_high - $capture_depth}]
  } else {
    set y_low [expr {[$box yMax] / double($dbu) + $pin_halo}]
    set y_high [expr {$y_low + $capture_depth}]
  }
  cell_region "capture_[regsub -all {[^A-Za-z0-9]+} $wrapper _]" \
    [expr {[$box xMin] / double($dbu)}] $y_low $x_high $y_high \
    [list $wrapper.rdata $wrapper.read_q $wrapper.u_capture_gate.]
}

# PASS-THROUGH STAGES
# The bus crosses on clk through two registers, and each of its three segments
# has one period less the 3.1 ns port budget and the uncertainty at the ends. The
# output segment also pays the clock-to-output and the port's load, so stage 2
# sits within 300 um of the east pins. Stage 1 sits a third of the way in from the
# west pins, which shares the rest of the width between the input and the middle
# segment about in proportion to their time (2.96 and 6.06 ns). Each stage gets a
# region of 120 um by the middle fifth of the height.
set middle_low [expr {0.40 * $die_height}]
set middle_high [expr {0.60 * $die_height}]
cell_region passthru_stage1 [expr {$die_width / 3 - 60}] $middle_low [expr {$die_width / 3 + 60}] $middle_high \
  {u_passthru.stage1_ u_passthru.u_gate_stage1.}
cell_region passthru_stage2 [expr {$die_width - 260}] $middle_low [expr {$die_width - 140}] $middle_high \
  {u_passthru.pt_out_ u_passthru.u_gate_stage2.}

# SCAN FLIP-FLOPS AND POWER GRID
source $flow_dir/scan_swap.tcl
source $flow_dir/pdn.tcl

# CONSTRAINTS
# Read once the flip-flops are swapped, since a swap drops the exceptions that name
# them; a constraint that matches nothing in the final netlist is reported here.
read_sdc $::env(FLOW_SDC)

# CHECKPOINT
write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
report_design_area
