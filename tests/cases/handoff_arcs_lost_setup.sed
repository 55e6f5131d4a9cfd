/^    pin("ingress_data\[5\]")/,/^    pin(/s/timing_type : setup_rising;/timing_type : setup_falling;/
