# spoils: router
# fault: overflow: map
s/^overflow \([0-9]*\)$/overflow 1\1/
