# atc floorplan
source [file dirname [info script]]/setup.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
source $platform_dir/liberty_suppressions.tcl
read_views slow
read_verilog $build_dir/synth.v
link_design $design_top

# Outline
set die_width 287.0
set die_height 179.4
set core_margin 1.08
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macro row
# The row starts 15 um in from the west core edge, which leaves the context
# macro's pin edge a channel of its own. Each slice puts its tag macro (R180)
# and translation macro (MX) pin edge to pin edge across 15 um, and slices
# meet back to back. Both orientations flip the LEF, so rd_out is at the
# north end of every macro, next to the logic band.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}

proc macros_named {macros pattern} {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      set index 0
      regexp {\d+} [$inst getName] index
      lappend found [list $index $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}
set context_macro [macros_named $macros *context*]
set tag_macros [macros_named $macros *tag*]
set translation_macros [macros_named $macros *translation*]
if {[llength $macros] != 9 || [llength $context_macro] != 1 ||
    [llength $tag_macros] != 4 || [llength $translation_macros] != 4} {
  error "expected one context, four tag and four translation macros of $macro_master, found [llength $macros] in all"
}

set macro_width 16.72
set channel 15.012
set row_x [expr {$core_margin + $channel}]
set row_y $core_margin

set row [list $context_macro MX]
foreach tag $tag_macros translation $translation_macros {
  lappend row $tag R180 $translation MX
}
set x $row_x
set previous_orient ""
foreach {inst orient} $row {
  if {$previous_orient eq "R180"} {
    set x [expr {$x + $channel}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orient
  set x [expr {$x + $macro_width}]
  set previous_orient $orient
}

# Every macro inside the core and clear of the others
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Pins
# North channels run west to east, each with its payload fields in order
# from bit 0 upward, then valid, then ready.
set north_channels {
  {db_ring db_head db_valid db_ready}
  {dma_req_iova dma_req_func dma_req_tag dma_req_valid dma_req_ready}
  {dma_rsp_tag dma_rsp_status dma_rsp_page dma_rsp_perm dma_rsp_valid dma_rsp_ready}
  {ats_req_tag ats_req_func ats_req_page ats_req_valid ats_req_ready}
  {ats_cpl_tag ats_cpl_status ats_cpl_page ats_cpl_size ats_cpl_perm ats_cpl_valid ats_cpl_ready}
  {inv_req_itag inv_req_func inv_req_page inv_req_size inv_req_global inv_req_valid inv_req_ready}
  {inv_cpl_func inv_cpl_itag inv_cpl_valid inv_cpl_ready}
}
set west_pins {
  ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
  ahb_hreadyout ahb_hresp ahb_hrdata
  tck tms tdi tdo trst_n scan_en scan_in scan_out
  core_clk fab_clk por_n core_rst_n fab_rst_n
}

proc port_bits {name} {
  set bits {}
  foreach port [get_ports $name] {
    set port_name [get_full_name $port]
    set index 0
    regexp {\[(\d+)\]$} $port_name -> index
    lappend bits [list $index $port_name]
  }
  if {[llength $bits] == 0} {
    error "no port $name"
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# Pins sit on every twelfth M5 track, with four empty slots between channels.
# place_pin centres a pin on its location, so each location lies half a
# pin depth inside the edge to keep the pin within the die.
set track 0.048
set pin_depth 0.192
set pin_pitch [expr {12 * $track}]
set gap_slots 4
set north_names {}
foreach channel_fields $north_channels {
  if {[llength $north_names]} {
    lappend north_names {*}[lrepeat $gap_slots ""]
  }
  foreach field $channel_fields {
    lappend north_names {*}[port_bits $field]
  }
}
set span [expr {([llength $north_names] - 1) * $pin_pitch}]
set x [expr {0.012 + $track * round(($die_width - $span) / 2 / $track)}]
foreach name $north_names {
  if {$name ne ""} {
    place_pin -pin_name $name -layer $pin_layer_north \
      -location [list $x [expr {$die_height - $pin_depth / 2}]] -pin_size [list 0.024 $pin_depth]
  }
  set x [expr {$x + $pin_pitch}]
}

# West pins run north to south over the logic band, in the order listed.
set y [expr {0.012 + $track * floor(($die_height - 2.0) / $track)}]
foreach field $west_pins {
  foreach name [port_bits $field] {
    place_pin -pin_name $name -layer $pin_layer_west \
      -location [list [expr {$pin_depth / 2}] $y] -pin_size [list $pin_depth 0.024]
    set y [expr {$y - $pin_pitch}]
  }
}

# Taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.0 -halo_width_y 1.0

write_db $build_dir/2_1_floorplan.odb
