# spoils: reserved
# fault: below its reserve
0,/^Metal2 /s/^\(Metal2 [0-9]* [0-9]* [0-9.]*\) [0-9.]*$/\1 999.0/
