library (render_engine_ff) {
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
      clock : true;
      capacitance : 1.5;
    }
    pin("edge_tvalid") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("100,95", "105,100");
        }
        fall_constraint(constraint_2x2) {
          values("102,97", "107,102");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("25,30", "22,27");
        }
        fall_constraint(constraint_2x2) {
          values("27,32", "25,30");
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
          values("280,300", "290,310");
        }
        cell_fall(delay_2x2) {
          values("530,550", "540,560");
        }
      }
    }
    pin("ring_out_valid") {
      direction : output;
      capacitance : 0.5;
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
            values("100,95", "105,100");
          }
          fall_constraint(constraint_2x2) {
            values("102,97", "107,102");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(constraint_2x2) {
            values("-45,-40", "-47,-42");
          }
          fall_constraint(constraint_2x2) {
            values("-40,-35", "-42,-37");
          }
        }
      }
    }
  }
}
