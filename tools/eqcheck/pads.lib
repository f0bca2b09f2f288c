/* ============================================================================
   pads.lib   Pad cells as plain logic for the equivalence check
   ============================================================================ */

library (sangay_pads) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";

  cell (sg13g2_IOPadIn) {
    area : 1;
    pin (pad) { direction : input; }
    pin (p2c) { direction : output; function : "pad"; }
  }

  cell (sg13g2_IOPadOut4mA) {
    area : 1;
    pin (c2p) { direction : input; }
    pin (pad) { direction : output; function : "c2p"; }
  }

  cell (sg13g2_IOPadOut16mA) {
    area : 1;
    pin (c2p) { direction : input; }
    pin (pad) { direction : output; function : "c2p"; }
  }

  cell (sg13g2_IOPadInOut4mA) {
    area : 1;
    pin (c2p) { direction : input; }
    pin (c2p_en) { direction : input; }
    pin (pad) { direction : inout; function : "c2p"; three_state : "!c2p_en"; }
    pin (p2c) { direction : output; function : "pad"; }
  }

  cell (sg13g2_IOPadInOut16mA) {
    area : 1;
    pin (c2p) { direction : input; }
    pin (c2p_en) { direction : input; }
    pin (pad) { direction : inout; function : "c2p"; three_state : "!c2p_en"; }
    pin (p2c) { direction : output; function : "pad"; }
  }

  cell (sg13g2_IOPadVdd)   { area : 1; }
  cell (sg13g2_IOPadVss)   { area : 1; }
  cell (sg13g2_IOPadIOVdd) { area : 1; }
  cell (sg13g2_IOPadIOVss) { area : 1; }
}
