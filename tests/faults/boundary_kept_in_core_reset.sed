# Keep BOUNDARY through a core reset
s/^            boundary <= 8'd0;/            boundary <= boundary;/
