# Reset the core's status acknowledge synchronizer to 0
s/^        \.RESET_VALUE (1'b1)$/        .RESET_VALUE (1'b0)/
