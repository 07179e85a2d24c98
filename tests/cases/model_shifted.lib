library (model_shifted) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(check_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1,20");
  }
  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.5;
    }
    pin("d") {
      direction : input;
      capacitance : 0.7;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        /* 20 ps above the netlist's 22 ps */
        rise_constraint(check_2x2) {
          values("42.0,50.0", \
                 "38.0,46.0");
        }
        fall_constraint(check_2x2) {
          values("18.0,26.0", \
                 "14.0,22.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_2x2) {
          values("26.0,22.0", \
                 "30.0,26.0");
        }
        fall_constraint(check_2x2) {
          values("31.0,27.0", \
                 "35.0,31.0");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("380.0,419.0", \
                 "395.0,434.0");
        }
        cell_fall(delay_2x2) {
          values("370.0,409.0", \
                 "385.0,424.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("395.0,434.0", \
                 "410.0,449.0");
        }
        cell_fall(delay_2x2) {
          values("385.0,424.0", \
                 "400.0,439.0");
        }
      }
    }
  }
}
