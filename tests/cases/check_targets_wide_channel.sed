# Port group 1 stands 2 um further east, which widens its channel to port group 0.
s/^\(    - u_port_group_1 swf_port_group + FIXED ( \)250992 /\1252992 /
