# Liberty files of a corner, as the kit's platform configuration lists them
#
# The kit ships two SIMPLE RVT FF libraries (nldm_211120 and nldm_250407).
# The platform configuration (BC/WC/TC_NLDM_LIB_FILES_T in its config.mk)
# and sign-off read only nldm_211120; a glob over the dates read both, and
# the later file's cells stood in the fast corner. setup.tcl sources this
# file, so every stage reads the dates that the configuration names. A group
# that the configuration does not name, or a file that is missing, stops the
# stage.
proc cell_libs {corner} {
  global lib_dir platform_dir vt_list vt_name corner_tag
  set tag [dict get $corner_tag $corner]
  set channel [open $platform_dir/config.mk]
  set text [read $channel]
  close $channel
  set dates {}
  foreach {match group file_tag date} [regexp -all -inline \
      {asap7sc7p5t_([A-Z]+)_PLACEHOLDERVT_(FF|SS|TT)_nldm_(\d+)\.lib} $text] {
    dict set dates $group,$file_tag $date
  }
  set files {}
  foreach vt $vt_list {
    set flavour [dict get $vt_name $vt]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      if {![dict exists $dates $group,$tag]} {
        error "cell_libs: $platform_dir/config.mk names no $group library at $tag"
      }
      set stem $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_[dict get $dates $group,$tag]
      set found [glob -nocomplain $stem.lib $stem.lib.gz]
      if {[llength $found] != 1} {
        error "cell_libs: [llength $found] files for $stem"
      }
      lappend files {*}$found
    }
  }
  return $files
}
