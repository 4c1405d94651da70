library (render_engine_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1,10");
  }
  type ("edge_tdata") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("render_engine") {
    area : 80;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 3.0;
    }
    pin("ring_clk") {
      direction : input;
      capacitance : 1.5;
    }
    pin("edge_tvalid") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("50,60", "45,55");
        }
        fall_constraint(constraint_2x2) {
          values("55,65", "50,60");
        }
      }
    }
    pin("tile_tready") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("200,190", "210,200");
        }
        fall_constraint(constraint_2x2) {
          values("205,195", "215,205");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("40,50", "35,45");
        }
        fall_constraint(constraint_2x2) {
          values("45,55", "40,50");
        }
      }
    }
    pin("tile_tvalid") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("520,540", "530,550");
        }
        cell_fall(delay_2x2) {
          values("510,530", "520,540");
        }
      }
    }
    pin("ring_out_valid") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "ring_clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("320,340", "330,350");
        }
        cell_fall(delay_2x2) {
          values("310,330", "320,340");
        }
      }
    }
    bus("edge_tdata") {
      bus_type : edge_tdata;
      direction : input;
      pin("edge_tdata[1]") {
        direction : input;
        capacitance : 0.0;
      }
      pin("edge_tdata[0]") {
        direction : input;
        capacitance : 0.7;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(constraint_2x2) {
            values("200,190", "210,200");
          }
          fall_constraint(constraint_2x2) {
            values("205,195", "215,205");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(constraint_2x2) {
            values("-90,-80", "-95,-85");
          }
          fall_constraint(constraint_2x2) {
            values("-80,-70", "-85,-75");
          }
        }
      }
    }
  }
}
