# Give the write queue four places again
s/localparam int DEPTH = 5;/localparam int DEPTH = 4;/
