# Take NACTIVE into the ring only from a status word that shows stream
s/nactive_d = stat_load ? stat_nactive : nactive_q;/nactive_d = (stat_load \&\& stat_state == 3'd4) ? stat_nactive : nactive_q;/
