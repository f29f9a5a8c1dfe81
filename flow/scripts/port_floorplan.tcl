# SCAN FLOPS
source $::env(PORT_SCRIPTS)/scan_swap.tcl
