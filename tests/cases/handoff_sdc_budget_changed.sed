s/ -max 400 \[get_ports {ingress_valid\* / -max 390 [get_ports {ingress_valid* /
