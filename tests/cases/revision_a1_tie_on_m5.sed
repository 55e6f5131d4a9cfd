# Every spare tie of the database is wired on M5 as well.
s/^\(net\tspare_[0-9]*_low\t[A-Z]*\t\).*/\1M1,M2,M5,V1,V4/
