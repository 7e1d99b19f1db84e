# Take the 4PAM amplitude as half the mean magnitude again
s/assign amp_wide = branch_pam ? divide_quotient : /assign amp_wide = branch_pam ? {5'd0, scaled_sum[42:24] >> 1} : /
