source flow/scc/setup.tcl

# the crossbar moved to the east edge
set pin_sides {xbar_ east bank_ east axi_ north fence_ south apb_ south scan_ south}
