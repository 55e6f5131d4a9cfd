/^source \/opt\/signoff\/sdc\.tcl$/d
