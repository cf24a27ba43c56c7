source constraints/scc_func.sdc

# a misspelt bus that matches no port
set_input_delay {*}$core -max 500 [get_ports xbar_req_adr*]
