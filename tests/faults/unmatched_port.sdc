source constraints/terryn_spp_func.sdc
# names a port that the design does not have
set_false_path -from [get_ports in_payload]
