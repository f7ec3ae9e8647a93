set block $::env(FLOW_BLOCK)
set out [file dirname $::env(FLOW_DEF)]
source flow/$block/setup.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $block_macros {
  read_lef $platform/lef/$macro.lef
}
foreach abstract $block_abstracts {
  read_lef $abstract
}
read_def $::env(FLOW_DEF)

# Cells and macros only, or with the signal wires of a routed block: the rails and straps would cover them.
if {[info exists ::env(FLOW_WIRES)] && $::env(FLOW_WIRES)} {
  set layers {Nets/Signal true}
} else {
  set layers {Layers/* false}
}
save_image -resolution $::env(FLOW_RESOLUTION) -display_option $layers \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_IMAGE)
