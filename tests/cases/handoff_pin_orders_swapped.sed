/^PINS /,/^END PINS/{
s/^    - ingress_data\[3\] + NET ingress_data\[3\] /    - swapped + NET swapped /
s/^    - ingress_data\[4\] + NET ingress_data\[4\] /    - ingress_data[3] + NET ingress_data[3] /
s/^    - swapped + NET swapped /    - ingress_data[4] + NET ingress_data[4] /
}
