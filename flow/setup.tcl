# ASAP7 settings of the atc flow

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set design_top atc
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set thread_count 4

# Standard cells by corner and threshold flavour
set corner_tag {slow SS fast FF typical TT}
set vt_list {L R SL}
set vt_name {L LVT R RVT SL SLVT}

# Liberty files of a corner as the platform configuration names them
# (flow/libs.tcl); every stage reads the same files as sign-off.
source [file join [file dirname [info script]] libs.tcl]

# The macro has a single typical view, used at every corner.
set macro_master fakeram_256x128
set macro_lib $lib_dir/$macro_master.lib
set macro_lef $lef_dir/$macro_master.lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cells kept out of mapping. Scan flops and clock gates come only from the
# scan stage and the clock gate wrapper.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Cells kept out of repair, which may size scan flops but no clock gate
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}
set buffer_cell BUFx2_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_master TAPCELL_ASAP7_75t_L
set site_name asap7sc7p5t

# Routing layers
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4
set pin_layer_north M5
set pin_layer_west M4

# Global routing capacity
# M2 and M3 carry the pin access of the rows. At 0.50 on M2 the global
# router saw no overflow where the detailed router met thousands of M2
# markers, so M2 and M3 keep more of their tracks back.
set layer_adjustments [list M2 0.70 M3 0.50 M4-$signal_layer_max 0.20]

# Timing views of one corner for OpenROAD stages
proc read_views {corner} {
  global macro_lib
  foreach lib [cell_libs $corner] {
    read_liberty $lib
  }
  read_liberty $macro_lib
}

# Wire parasitics for placement estimates
proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}
