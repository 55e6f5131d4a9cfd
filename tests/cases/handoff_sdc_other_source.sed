/^source \/opt\/signoff\/sdc\.tcl$/a\
source constraints/swf_slice_budgets.tcl
