# The first M5 segment of a net in the NETS section is dropped.
0,/^ *NEW M5 ( [0-9]* [0-9]* ) ( [0-9*]* [0-9*]* )$/{//d}
