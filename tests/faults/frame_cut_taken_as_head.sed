# Take every registered byte after a ring reset, as the ring node did before frame alignment
s/assign in_valid = in_valid_q && frame_aligned_q;/assign in_valid = in_valid_q;/
