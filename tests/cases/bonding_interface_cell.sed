# Bonding check case: spi_miso given an input pad in the interface
# spoils: doc/interface.rst
# fault: u_pad_spi_miso
/``spi_miso``/,/IOPad/s/sg13g2_IOPadOut4mA/sg13g2_IOPadIn/
