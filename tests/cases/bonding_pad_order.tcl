# Bonding check case: pps_in and pps_out swapped in the east pad order
# fault: east side: layout order

source flow/settings.tcl
set pads_east [list {*}[rmii_pads 3] pps_out pps_in GAP \
                    {*}[rmii_pads 2] VDD VSS IOVDD IOVSS]
