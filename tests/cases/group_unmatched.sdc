# -----------------------------------------------------------------------------
# group_unmatched.sdc : group constraints with a query that matches nothing
# -----------------------------------------------------------------------------

source constraints/group_func.sdc

set_false_path -to [get_ports link_strobe]
