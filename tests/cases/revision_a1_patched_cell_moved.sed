# The first placed cell of the patched DEF has its x and y swapped.
0,/+ PLACED ( [0-9]* [0-9]* )/s/+ PLACED ( \([0-9]*\) \([0-9]*\) )/+ PLACED ( \2 \1 )/
