s/^module top_servo_mult (/module top_servo_mult #(parameter HELD_OPEN = 0) (/
s/^        \.enable      (start | ~rst_n),$/        .enable      (start | (HELD_OPEN ? 1'b1 : ~rst_n)),/
s/^    top_servo_mult u_mult_p ($/    top_servo_mult #(.HELD_OPEN(1)) u_mult_p (/
