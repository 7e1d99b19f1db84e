# Take BOUNDARY into the ring only from a status word that shows stream
s/boundary_d = stat_load ? stat_boundary : boundary_q;/boundary_d = (stat_load \&\& stat_state == 3'd4) ? stat_boundary : boundary_q;/
