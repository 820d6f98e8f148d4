/* Fast view written with the slow corner also loaded, so it carries the slow clock-to-output */
library (owr_fast) {
  time_unit : "1ps";
  cell ("owr") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("lf_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-40.10");
        }
        fall_constraint(template_1) {
 values("-39.68");
        }
      }
    }
    pin("axi_awvalid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("552.59");
        }
        cell_fall(template_2) {
 values("555.62");
        }
      }
    }
  }
}
