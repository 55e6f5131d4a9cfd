/^ *- u_planes_scan_out_0_chain /s/( u_planes scan_out\[0\] ) //
