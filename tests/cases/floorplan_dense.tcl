source flow/scc/setup.tcl

# a core sized for 60% starting utilization
set utilization 60
