# Clear the Q branch's C0 of every entry to 1 instead of 0 at a symbol sweep
s/ent_child0\[e\]\[1\] <= 28'd0;/ent_child0[e][1] <= 28'd1;/
