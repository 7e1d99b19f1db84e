# Keep the active count through a core reset
s/^            act_count      <= 4'd0;/            act_count      <= act_count;/
