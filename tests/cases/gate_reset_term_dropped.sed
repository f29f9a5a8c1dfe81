s/\.enable      (u_valid | clear | ~rst_n),/.enable      (u_valid | clear),/
s/\.enable      (rate_load | clear | ~rst_n),/.enable      (rate_load | clear),/
s/\.enable      (cmpl_load | ~rst_n),/.enable      (cmpl_load),/
