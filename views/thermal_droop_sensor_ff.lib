library (thermal_droop_sensor_ff) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1nW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDA, 0.7);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;

  lu_table_template (output_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 40, 320");
    index_2 ("1.44, 5.76, 23.04, 92.16");
  }
  type (temperature_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }
  type (droop_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }

  /* Figures from the sensor sheet as the specification gives them: outline
     and blockage in Floorplan, VDDA in Power, settling, setup and hold in
     Clocks. Pin capacitances, output slews and the slew and load limits are
     not on the sheet and are assumed. */
  cell (thermal_droop_sensor) {
    area : 140; /* 14 x 10 um */
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    is_macro_cell : true;
    /* VDDA draws 0.6 mA at 0.7 V, 0.42 mW in every mode. */
    cell_leakage_power : 420000;
    leakage_power () {
      related_pg_pin : VDDA;
      value : 420000;
    }
    pg_pin (VDDA) {
      pg_type : primary_power;
      voltage_name : VDDA;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      max_transition : 320;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }

    pin (enable) {
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      /* 0.4 ns setup and 0.1 ns hold to the rising edge of clk */
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("400");
        }
        fall_constraint (scalar) {
          values ("400");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("100");
        }
        fall_constraint (scalar) {
          values ("100");
        }
      }
    }

    bus (temperature) {
      bus_type : temperature_bus;
      direction : output;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      max_capacitance : 92.16;
      /* The sheet gives the outputs' settling time alone, so the fast view
         lets them change at the edge, which bounds hold at every corner. */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (output_template) {
          index_1 ("5, 40, 320");
          index_2 ("1.44, 5.76, 23.04, 92.16");
          values ("0, 0, 0, 0", \
                  "0, 0, 0, 0", \
                  "0, 0, 0, 0");
        }
        cell_fall (output_template) {
          index_1 ("5, 40, 320");
          index_2 ("1.44, 5.76, 23.04, 92.16");
          values ("0, 0, 0, 0", \
                  "0, 0, 0, 0", \
                  "0, 0, 0, 0");
        }
        rise_transition (output_template) {
          index_1 ("5, 40, 320");
          index_2 ("1.44, 5.76, 23.04, 92.16");
          values ("9, 14, 31, 105", \
                  "9, 14, 31, 105", \
                  "9, 14, 31, 105");
        }
        fall_transition (output_template) {
          index_1 ("5, 40, 320");
          index_2 ("1.44, 5.76, 23.04, 92.16");
          values ("9, 14, 31, 105", \
                  "9, 14, 31, 105", \
                  "9, 14, 31, 105");
        }
      }
    }

    bus (droop) {
      bus_type : droop_bus;
      direction : output;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      max_capacitance : 92.16;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (output_template) {
          index_1 ("5, 40, 320");
          index_2 ("1.44, 5.76, 23.04, 92.16");
          values ("0, 0, 0, 0", \
                  "0, 0, 0, 0", \
                  "0, 0, 0, 0");
        }
        cell_fall (output_template) {
          index_1 ("5, 40, 320");
          index_2 ("1.44, 5.76, 23.04, 92.16");
          values ("0, 0, 0, 0", \
                  "0, 0, 0, 0", \
                  "0, 0, 0, 0");
        }
        rise_transition (output_template) {
          index_1 ("5, 40, 320");
          index_2 ("1.44, 5.76, 23.04, 92.16");
          values ("9, 14, 31, 105", \
                  "9, 14, 31, 105", \
                  "9, 14, 31, 105");
        }
        fall_transition (output_template) {
          index_1 ("5, 40, 320");
          index_2 ("1.44, 5.76, 23.04, 92.16");
          values ("9, 14, 31, 105", \
                  "9, 14, 31, 105", \
                  "9, 14, 31, 105");
        }
      }
    }

    pin (valid) {
      direction : output;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      max_capacitance : 92.16;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (output_template) {
          index_1 ("5, 40, 320");
          index_2 ("1.44, 5.76, 23.04, 92.16");
          values ("0, 0, 0, 0", \
                  "0, 0, 0, 0", \
                  "0, 0, 0, 0");
        }
        cell_fall (output_template) {
          index_1 ("5, 40, 320");
          index_2 ("1.44, 5.76, 23.04, 92.16");
          values ("0, 0, 0, 0", \
                  "0, 0, 0, 0", \
                  "0, 0, 0, 0");
        }
        rise_transition (output_template) {
          index_1 ("5, 40, 320");
          index_2 ("1.44, 5.76, 23.04, 92.16");
          values ("9, 14, 31, 105", \
                  "9, 14, 31, 105", \
                  "9, 14, 31, 105");
        }
        fall_transition (output_template) {
          index_1 ("5, 40, 320");
          index_2 ("1.44, 5.76, 23.04, 92.16");
          values ("9, 14, 31, 105", \
                  "9, 14, 31, 105", \
                  "9, 14, 31, 105");
        }
      }
    }
  }
}
