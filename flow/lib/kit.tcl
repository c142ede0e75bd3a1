# ASAP7 kit views and parasitics

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_vt_tag {LVT L RVT R SLVT SL}

# Liberty files of one corner (SS, TT or FF) for the given threshold flavors
proc kit_liberty {corner vts} {
  global kit_dir
  set libs {}
  foreach vt $vts {
    lappend libs $kit_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $kit_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $kit_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# Cell and macro LEFs, then Liberty of the given corners (ss, tt, ff)
# The SRAM macros have one typical view, read at every corner. A macro
# Liberty path may hold CORNER, which becomes SS, TT or FF.
proc read_kit {vts corners {macro_lefs {}} {macro_libs {}}} {
  global kit_dir kit_vt_tag
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $kit_dir/lef/asap7sc7p5t_28_[dict get $kit_vt_tag $vt]_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }

  # The kit's FF and SS views differ in a few arcs and carry output-pin
  # timing groups; both are harmless and repeat thousands of times.
  suppress_message STA 1111
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_liberty [string toupper $corner] $vts] {
      read_liberty -corner $corner $lib
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner [string map [list CORNER [string toupper $corner]] $lib]
    }
  }
}

# Layer parasitics
# The kit's table stops at M7, so M8 and M9 take the extraction rules'
# resistance. Clock nets are estimated on M5, where the tree is routed.
proc set_kit_rc {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.5e-01
  set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.5e-01
  set_wire_rc -clock -layer M5
}

# Routing tracks
proc make_kit_tracks {} {
  global kit_dir
  source $kit_dir/openRoad/make_tracks.tcl
}
