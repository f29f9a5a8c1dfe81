33s/^        if (!rst_n) begin$/        if (rst_n) begin/
