s/^    assign gate_enable = ce;$/    assign gate_enable = 1'b1;/
