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

# SLOW CORNER
foreach vt $vt_flavors {
  set vt_name [dict get $vt_names $vt]
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt_name}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt_name}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt_name}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt_name}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt_name}_SS_nldm_220123.lib
}
foreach macro $block_macros {
  read_liberty $lib_dir/$macro.lib
}
