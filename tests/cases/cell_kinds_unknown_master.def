VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN swf_port_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240024 150024 ) ;
COMPONENTS 4 ;
    - g_port\[0\].u_ingress_memory.u_macro fakeram7_64x256 + FIXED ( 1080 28080 ) MY ;
    - g_port\[0\].u_ingress.assembly\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 40000 30000 ) N ;
    - g_port\[0\].u_ingress.assembly\[1\]$_DFFE_PP_ DFFHQNV2Xx1_ASAP7_75t_R + PLACED ( 40000 31080 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 37000 30000 ) N ;
END COMPONENTS
NETS 2 ;
    - net1 ( g_port\[0\].u_ingress.assembly\[0\]$_DFFE_PP_ QN ) ( hold1 A ) + USE SIGNAL ;
    - net2 ( hold1 Y ) ( g_port\[0\].u_ingress_memory.u_macro wd_in\[0\] ) + USE SIGNAL ;
END NETS
END DESIGN
