# Keeps the given nets to a range of routing layers in placement, global and detailed routing. The range is stored
# with each net in the database, and nets behind buffers added later take it over.
proc keep_nets_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Routes the given nets ahead of all others, and has them give way last, within the given length in microns.
proc route_nets_first {nets length} {
  set_net_routing -max_length $length $nets
}
