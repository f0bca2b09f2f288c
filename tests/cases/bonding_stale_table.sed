# Bonding check case: the pad table with lead 23 bonded in place of lead 24
# spoils: doc/pads.rst
# fault: differs from the layout
/^23    --   South/d
s/^24    22   South/23    22   South/
