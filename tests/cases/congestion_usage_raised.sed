# spoils: usage
# fault: Metal4: map demand
0,/^Metal4 /s/^\(Metal4 [0-9]* [0-9]* [0-9.]*\) [0-9.]*$/\1 999.0/
