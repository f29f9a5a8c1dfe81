156s/^        \.enable      (answer | ~rst_n),$/        .enable      (answer | ~1'b1),/
