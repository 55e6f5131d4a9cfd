0,/^pin\t[^\t]*route_cross[^\t]*\tD\t/s/^\(pin\t[^\t]*route_cross[^\t]*\tD\t\).*/\1rst_n/
