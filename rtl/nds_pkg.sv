// Design-wide settings shared by the partition and the top.
package nds_pkg;

  // Children decoded per cycle by each unpacker. Synthesis gave 34,077 cells per partition at 3 and 31,652
  // at 2, so 2 is nearest the 28,000-cell plan; a block then takes three cycles.
  localparam int CHILDREN_PER_CYCLE = 2;

endpackage
