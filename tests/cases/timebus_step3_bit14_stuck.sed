s/ns_hi_wide + step3_up_reg/ns_hi_wide + (step3_up_reg \& ~23'h004000)/
