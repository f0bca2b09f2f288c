# Removes the reset of the MDIO master's output enable (rtl/mdio_master.sv), so
# that the mdio pad drives an unknown level from reset on: the four-state reset
# check must then fail on the mdio pin
/if (!rst_n) begin/,/end else begin/{
  /mdio_oe *<= 1'b0;/d
}
