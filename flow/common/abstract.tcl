set block $::env(FLOW_BLOCK)
set out $::env(FLOW_OUT)
source flow/$block/setup.tcl
source flow/common/platform.tcl
read_db $out/final.odb

# Every layer that the block uses is closed to the top, which routes over it on M7 only.
write_abstract_lef -bloat_occupied_layers $out/$block.lef
