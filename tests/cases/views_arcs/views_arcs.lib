/* Test input for make views-arcs: one arc of 100 ps with an OCV derate group, two plain arcs of 100 and 80 ps, and the same pair told apart by the level of clk */
library(views_arcs) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  nom_voltage : 0.7;
  nom_temperature : 25;
  nom_process : 1;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  ocv_table_template(ocv_depth) {
    variable_1 : path_depth;
    index_1("1,2");
  }
  ocv_derate(block_derate) {
    ocv_derate_factors(ocv_depth) {
      rf_type : rise_and_fall;
      derate_type : early;
      path_type : clock_and_data;
      values("0.80,0.80");
    }
    ocv_derate_factors(ocv_depth) {
      rf_type : rise_and_fall;
      derate_type : late;
      path_type : clock_and_data;
      values("1.20,1.20");
    }
  }
  cell(ocv_group) {
    ocv_derate_group : block_derate;
    pin(clk) {
      direction : input;
      clock : true;
      capacitance : 1;
    }
    pin(q) {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("100");
        }
        rise_transition(scalar) {
          values("10");
        }
        cell_fall(scalar) {
          values("100");
        }
        fall_transition(scalar) {
          values("10");
        }
      }
    }
  }
  cell(plain_pair) {
    pin(clk) {
      direction : input;
      clock : true;
      capacitance : 1;
    }
    pin(q) {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("100");
        }
        rise_transition(scalar) {
          values("10");
        }
        cell_fall(scalar) {
          values("100");
        }
        fall_transition(scalar) {
          values("10");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("80");
        }
        rise_transition(scalar) {
          values("10");
        }
        cell_fall(scalar) {
          values("80");
        }
        fall_transition(scalar) {
          values("10");
        }
      }
    }
  }
  cell(clk_pair) {
    pin(clk) {
      direction : input;
      clock : true;
      capacitance : 1;
    }
    pin(q) {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        when : "clk";
        sdf_cond : "clk == 1'b1";
        cell_rise(scalar) {
          values("100");
        }
        rise_transition(scalar) {
          values("10");
        }
        cell_fall(scalar) {
          values("100");
        }
        fall_transition(scalar) {
          values("10");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        when : "!clk";
        sdf_cond : "clk == 1'b0";
        cell_rise(scalar) {
          values("80");
        }
        rise_transition(scalar) {
          values("10");
        }
        cell_fall(scalar) {
          values("80");
        }
        fall_transition(scalar) {
          values("10");
        }
      }
    }
  }
}
