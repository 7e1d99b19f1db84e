# Let the capture read check look back across a core reset
s/edges_q == 2'd2 && \$past(read/$past(read/
