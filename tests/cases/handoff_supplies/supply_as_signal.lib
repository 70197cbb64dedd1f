library (vqm_slice_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.63;
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000,  11.52000");
  }
  cell ("vqm_slice") {
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    is_macro_cell : true;
    pin("VDD") {
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : input;
      capacitance : 0.0000;
    }
    pin("alarm_overflow") {
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000");
          values("830.00000,840.00000,850.00000,870.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000");
          values("820.00000,830.00000,840.00000,860.00000");
        }
      }
    }
    pin("core_clk") {
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("471.26349");
        }
        cell_fall(scalar) {
          values("510.74820");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("676.31671");
        }
        cell_fall(scalar) {
          values("733.00095");
        }
      }
    }
    bus("cfg_req") {
      direction : input;
    pin("cfg_req_valid") {
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("465.71400");
        }
        fall_constraint(scalar) {
          values("431.91000");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-341.85200");
        }
        fall_constraint(scalar) {
          values("-259.44200");
        }
      }
    }
    }
  }
}
