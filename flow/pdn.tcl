# SUPPLY NETS
# The SRAM's periphery (VDD!) and array (VDDARRAY!) supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP SIZES
# The block is fed where the chip's TopMetal2 rails cross the TopMetal1 straps,
# taken as one feed for each net every 200 um along a strap. Placed, the design
# draws about 190 mW at 1.2 V with an activity of 0.2: 160 mA, or 43 nA/um2 of core.
# - TopMetal1 (21 mohm/sq), 4 um wide and 100 um apart per net: a strap between two
#   feeds carries 43 nA/um2 x 100 um x 200 um = 0.86 mA over 1.05 ohm, and drops
#   0.86 mA x 1.05 ohm / 8 = 0.11 mV at mid-span.
# - Metal1 rails and the via stacks that join them to each strap take most of the
#   drop, which grows with the square of the strap pitch. With the kit's resistances
#   an earlier netlist of 290 mW dropped at most 26 mV at a pitch of 150 um, 22 mV at
#   120 um and 16 mV at 100 um; the present one drops 14 mV (1.2%) at 100 um, with a
#   mean of 0.9 mV. The worst cells are clock gates, which drive their whole gated
#   nets until the tree is built.
# - An SRAM takes 48 pJ an access, 6.5 mA at an access every cycle. Metal5 straps
#   3 um wide every 20 um per net carry it from the macro's Metal4 pins to the
#   TopMetal1 straps that cross them.
# A pitch of 100 um keeps the drop under half of the 36 mV (3%) allowed. Each via
# stack blocks the Metal2 and Metal4 tracks under its strap, 8% of them at 2 x 4 um
# in 100 um, so the straps stay narrow. VDD and VSS keep 5 um apart, as the kit's
# wide-line rule for TopMetal2 asks.
set strap_width 4.0
set strap_spacing 5.0
set strap_pitch 100.0
set sram_strap_width 3.0
set sram_strap_spacing 3.0
set sram_strap_pitch 20.0

# STANDARD-CELL GRID
# Metal1 rails and TopMetal1 straps, joined by via stacks at every crossing. The block's
# supply pins are the TopMetal1 straps, and nothing is drawn on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM's supply pins run upright on Metal4 over its whole height. Metal5 straps
# cross them and climb to the TopMetal1 straps of the core grid.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -spacing $sram_strap_spacing \
  -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
