s/^    assign gate_enable = ce;$/    assign gate_enable = ce \& we;/
