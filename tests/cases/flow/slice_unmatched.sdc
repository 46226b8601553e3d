# Deliberate failing input for check_flow: the slice's own constraints and one line whose
# port does not exist.
source constraints/rce_slice.func.sdc
set_load 10 [get_ports rr_datum*]
