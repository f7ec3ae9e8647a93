# ASAP7 VIEWS
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vt_flavors {L R SL}
set vt_names {L LVT R RVT SL SLVT}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $block_macros {
  read_lef $platform/lef/$macro.lef
}
foreach abstract $block_abstracts {
  read_lef $abstract
}

# CORNERS
# Placement times the slow corner alone. From the clock tree on, the slow and fast corners are loaded
# together so that setup and hold are repaired in one pass. The fakeram views are typical only and
# serve every corner, under the SDC's wider derates.
if {![info exists corners]} {
  set corners {slow}
}
set corner_names {slow SS typical TT fast FF}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set process [dict get $corner_names $corner]
  foreach vt $vt_flavors {
    set vt_name [dict get $vt_names $vt]
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${vt_name}_${process}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt_name}_${process}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${vt_name}_${process}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${vt_name}_${process}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${process}_nldm_220123.lib
  }
  foreach macro $block_macros {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }
  foreach view $block_views {
    read_liberty {*}$corner_option [format $view $corner]
  }
}
