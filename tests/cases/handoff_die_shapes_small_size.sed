# The abstract states a width of 100 um, so the pins and obstructions of the
# rest of the port group stand outside it.
s/^\(\s*SIZE\s\+\)[0-9.]\+\(\s\+BY\)/\1100\2/
