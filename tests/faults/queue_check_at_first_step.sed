# Forbid a waiting word again in the first step of the next symbol
s/!(hit \&\& (second || padding)));/!(hit \&\& (word_ready[e] || second || padding)));/
/!(second \&\& word_ready\[e\] \&\& !(push_grant\[e\] \&\& push)));/d
