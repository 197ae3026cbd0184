/* a timing model whose clock pin has no clock tree tables */
library (dmc_top_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("dmc_top") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 1.77;
    }
  }
}
