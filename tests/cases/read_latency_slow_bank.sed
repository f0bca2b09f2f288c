# Bank 1 answers 11 ns after its clock, later than the next edge, so its
# output register misses each word: the netlist simulation must fail on the
# data in the staging register and on the frame that leaves the port
# fault: reads .*, expected\|sent byte\|FCS bad
/INSTANCE u_core\\\.u_crossbar\\\.u_bank1\\\.u_sram/,/TIMINGCHECK/s/(IOPATH A_CLK \(A_DOUT\[[0-9]*\]\) .*/(IOPATH A_CLK \1 (11.0::11.0) (11.0::11.0))/
