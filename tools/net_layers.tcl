# Keeps the given nets to a range of routing layers in placement, global and detailed routing. The range is stored
# with each net in the database, and nets behind buffers added later take it over.
proc keep_nets_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
