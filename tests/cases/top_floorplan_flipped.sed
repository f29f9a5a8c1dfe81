/^    - u_port3 tsu_port + FIXED (/s/) N ;$/) FN ;/
