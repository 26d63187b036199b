source constraints/mau_top.func.sdc

# The pair's done bits are given two cycles, which the issue decision may not take.
set_multicycle_path -setup 2 -to [get_cells {u_issue.done*}]
set_multicycle_path -hold 1 -to [get_cells {u_issue.done*}]
