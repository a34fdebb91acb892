/* Two-port storage cell for the reset-domain cases */
library (case_sram) {
  delay_model : table_lookup;
  type (word_2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell (case_sram_4x2) {
    pin (A_CLK) {
      direction : input;
      clock : true;
    }
    pin (A_MEN) {
      direction : input;
      timing () {
        related_pin : "A_CLK";
        timing_type : setup_rising;
      }
    }
    pin (A_WEN) {
      direction : input;
      timing () {
        related_pin : "A_CLK";
        timing_type : setup_rising;
      }
    }
    bus (A_ADDR) {
      bus_type : word_2;
      direction : input;
      timing () {
        related_pin : "A_CLK";
        timing_type : hold_rising;
      }
    }
    bus (A_DIN) {
      bus_type : word_2;
      direction : input;
      timing () {
        related_pin : "A_CLK";
        timing_type : setup_rising;
      }
    }
    bus (A_DOUT) {
      bus_type : word_2;
      direction : output;
      timing () {
        related_pin : "A_CLK";
        timing_type : rising_edge;
      }
    }
    pin (B_CLK) {
      direction : input;
      clock : true;
    }
    pin (B_MEN) {
      direction : input;
      timing () {
        related_pin : "B_CLK";
        timing_type : setup_rising;
      }
    }
    bus (B_ADDR) {
      bus_type : word_2;
      direction : input;
      timing () {
        related_pin : "B_CLK";
        timing_type : setup_rising;
      }
    }
    bus (B_DOUT) {
      bus_type : word_2;
      direction : output;
      timing () {
        related_pin : "B_CLK";
        timing_type : rising_edge;
      }
    }
  }
}
