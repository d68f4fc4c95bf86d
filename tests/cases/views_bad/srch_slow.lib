library (srch_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  lu_table_template(check_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.2");
    index_2("0,0.2");
  }
  lu_table_template(delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.2");
    index_2("0.001,0.03");
  }
  cell ("srch") {
    area : 6096.38;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 0.0594;
    }
    pin("smp_valid") {
      direction : input;
      capacitance : 0.0030;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(check_template) {
 values("0.1,0.1",\
 "0.1,0.1");
        }
        fall_constraint(check_template) {
 values("0.1,0.1",\
 "0.1,0.1");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(check_template) {
 values("0.5,0.5",\
 "0.5,0.5");
        }
        fall_constraint(check_template) {
 values("0.5,0.5",\
 "0.5,0.5");
        }
      }
    }
    pin("rpt_valid") {
      direction : output;
      capacitance : 0.0013;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_template) {
 values("1.8,1.8",\
 "1.8,1.8");
        }
        cell_fall(delay_template) {
 values("1.8,1.8",\
 "1.8,1.8");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(delay_template) {
 values("2.0,2.0",\
 "2.0,2.0");
        }
        cell_fall(delay_template) {
 values("2.0,2.0",\
 "2.0,2.0");
        }
      }
    }
  }
}
