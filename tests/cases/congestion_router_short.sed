# spoils: router
# fault: edges short of tracks
s/^\(iteration [0-9]* [0-9]*\) \([0-9]*\)$/\1 1\2/
