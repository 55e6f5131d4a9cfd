# The die's south edge moves up by 10000 database units, so the rows, rails
# and pins along the south edge stand below the die.
s/^DIEAREA ( 0 0 )/DIEAREA ( 0 10000 )/
