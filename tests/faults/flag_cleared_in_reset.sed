# Clear the frame flag in ring reset, so only an idle edge after the release sets it
s/frame_aligned_q <= !ring_in_valid || (frame_aligned_q && ring_rst_n);/frame_aligned_q <= ring_rst_n \&\& (!ring_in_valid || frame_aligned_q);/
