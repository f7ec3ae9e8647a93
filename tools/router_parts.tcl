# The router buffers nets against the slowing that switching neighbours may cause, most of all on wires over and
# into the partitions. No limit of sign-off asks for that, and sign-off judges slew and timing on its own
# extraction, so the cure is turned off. At the top it had added about 5,000 buffers at global routing.
set_signoff_parts -noise_cures 0

# The hold repair also pads ends that already meet its margin. At the top's global routing that put 2,827 hold cells
# behind the 6 ends that missed it (run top_area_1), and in the partition most of its 1,384 (run part_hold_repair_1),
# so the hold repair of both levels keeps to the ends that miss.
set hold_repair_options {-hold_missed_only}
