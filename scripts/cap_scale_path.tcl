# One setup path of a finished layout at the slow corner, timed with one of
# three parasitics, so that the flow's timing and the sign-off's can be told
# apart on it:
#   nominal  the flow's extraction (the kit's OpenRCX rules, one model), as the
#            layout stages and the ECO stage time the slow corner
#   scaled   that extraction with the capacitance 12% higher, as the sign-off
#            takes it at the slow corner (and the timing views, flow/views.tcl)
#   signoff  a sign-off run's own SPEF of the slow corner (PATH_SPEF)
# nominal and scaled run in laypnr on the layout's checkpoint (PATH_ODB);
# signoff runs in openroad on its DEF (PATH_DEF), since openroad cannot read
# laypnr's checkpoints and laypnr lacks sta::set_path_divider.
#
#   PATH_MODE=nominal|scaled|signoff PATH_ODB=... | PATH_DEF=... PATH_SPEF=...
#   PATH_FROM=CLOCK_PIN PATH_TO=DATA_PIN PATH_SDC=constraints/mwi_func.sdc
#   PATH_WORK=FOLDER laypnr|openroad -exit scripts/cap_scale_path.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set masters $::env(FLOW_SRAM_MASTERS)
set mode $::env(PATH_MODE)
set work $::env(PATH_WORK)
file mkdir $work

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
# The cell Liberty that the sign-off and the flow read
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

if {$mode eq "signoff"} {
  read_def $::env(PATH_DEF)
  set spef $::env(PATH_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
} elseif {$mode eq "nominal" || $mode eq "scaled"} {
  read_db $::env(PATH_ODB)
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $rules
  write_spef $work/nominal.spef
  if {$mode eq "scaled"} {
    # The SPEF's capacitance unit carries the factor, as in flow/views.tcl
    exec sed {s/^\*C_UNIT 1 PF/*C_UNIT 1.12 PF/} $work/nominal.spef > $work/scaled.spef
    read_spef $work/scaled.spef
  } else {
    read_spef $work/nominal.spef
  }
} else {
  error "cap_scale_path: PATH_MODE is nominal, scaled or signoff, not $mode"
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]
report_checks -from [get_pins $::env(PATH_FROM)] -to [get_pins $::env(PATH_TO)] -fields {cap slew} -digits 3 \
  -format full_clock_expanded
puts [format "cap_scale_path %s: worst setup of the block %.3f ns" $mode [worst_slack -max]]
