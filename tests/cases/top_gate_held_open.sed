s/\.enable      (m_valid | ~rst_n),/.enable      (1'b1),/
