library (arc_case) {
  comment : "";
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,1.24,2.48,5,10,20,40,79.367");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,1.24,2.48,5,10,20,40,79.367");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,79.367");
    index_2("0.2092,2.88,23.04,46.08,92.16");
  }
  lu_table_template(template_5) {
    variable_1 : total_output_net_capacitance;
    index_1("0.2092,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_6) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,79.367");
    index_2("0.2092,2.88,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_7) {
    variable_1 : total_output_net_capacitance;
    index_1("0.2092,1.44,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_8) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,1.24,2.48,5,10,20,40,79.367");
    index_2("0,1.248,2.496,5,10,20,40,79.875");
  }
  cell ("arc_case") {
    area : 12820.096;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.4482;
      rise_capacitance : 2.445466;
      rise_capacitance_range (1.913295, 2.445466);
      fall_capacitance : 2.448175;
      fall_capacitance_range (1.878265, 2.448175);
      max_transition : 79.36741;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("105.51,105.56,105.61,105.7,105.87,106.01,105.62,104.7");
        }
        fall_constraint(template_1) {
 values("115.69,115.76,115.82,115.94,116.19,116.85,118.6,121.37");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("888.19226");
        }
        fall_constraint(scalar) {
          values("888.19226");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("185.46,185.84,186.22,186.98,188.49,191.28,195.6,201.2");
        }
        cell_fall(template_2) {
 values("188.7,189.09,189.48,190.26,191.81,194.84,200.22,207.62");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("259.27,259.64,260.02,260.79,262.3,265.08,269.4,275.01");
        }
        cell_fall(template_2) {
 values("265.95,266.34,266.72,267.51,269.06,272.09,277.46,284.88");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.6139;
      rise_capacitance : 0.613868;
      rise_capacitance_range (0.474194, 0.613868);
      fall_capacitance : 0.613118;
      fall_capacitance_range (0.467584, 0.613118);
      max_transition : 79.87490;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_8) {
 values("146.46,146.05,145.63,144.81,143.16,139.72,132.31,119.05",\
 "146.87,146.46,146.05,145.22,143.57,140.13,132.73,119.46",\
 "147.28,146.87,146.46,145.63,143.98,140.54,133.14,119.87",\
 "148.12,147.71,147.3,146.47,144.82,141.38,133.98,120.71",\
 "149.77,149.36,148.94,148.12,146.47,143.03,135.62,122.36",\
 "152.79,152.38,151.97,151.14,149.49,146.05,138.65,125.38",\
 "157.5,157.09,156.68,155.85,154.2,150.76,143.36,130.09",\
 "163.62,163.2,162.79,161.97,160.31,156.87,149.47,136.21");
        }
        fall_constraint(template_8) {
 values("145.46,145.07,144.69,143.91,142.37,139.06,131.91,118.13",\
 "145.87,145.49,145.1,144.33,142.78,139.47,132.32,118.54",\
 "146.28,145.9,145.51,144.74,143.19,139.88,132.73,118.96",\
 "147.12,146.74,146.35,145.58,144.03,140.72,133.57,119.8",\
 "148.77,148.38,148,147.23,145.68,142.37,135.22,121.44",\
 "151.79,151.41,151.02,150.25,148.7,145.39,138.24,124.46",\
 "156.5,156.12,155.73,154.96,153.41,150.11,142.95,129.18",\
 "162.62,162.23,161.85,161.07,159.53,156.22,149.07,135.29");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_8) {
 values("-94.65,-94.18,-93.7,-92.75,-90.86,-86.91,-78.42,-63.2",\
 "-95.01,-94.53,-94.06,-93.11,-91.22,-87.27,-78.78,-63.56",\
 "-95.36,-94.89,-94.42,-93.47,-91.58,-87.63,-79.14,-63.92",\
 "-96.09,-95.62,-95.15,-94.2,-92.3,-88.35,-79.87,-64.64",\
 "-97.53,-97.06,-96.58,-95.63,-93.74,-89.79,-81.3,-66.08",\
 "-100.17,-99.7,-99.23,-98.28,-96.39,-92.44,-83.95,-68.73",\
 "-104.28,-103.81,-103.34,-102.39,-100.5,-96.55,-88.06,-72.84",\
 "-109.6,-109.13,-108.65,-107.71,-105.81,-101.86,-93.37,-78.15");
        }
        fall_constraint(template_8) {
 values("-83.65,-83.21,-82.76,-81.88,-80.1,-76.31,-68.1,-52.3",\
 "-84.01,-83.56,-83.12,-82.24,-80.46,-76.66,-68.46,-52.66",\
 "-84.36,-83.92,-83.48,-82.59,-80.82,-77.02,-68.82,-53.01",\
 "-85.09,-84.65,-84.21,-83.32,-81.55,-77.75,-69.55,-53.74",\
 "-86.53,-86.09,-85.64,-84.76,-82.98,-79.19,-70.98,-55.18",\
 "-89.17,-88.73,-88.29,-87.4,-85.63,-81.83,-73.63,-57.83",\
 "-93.28,-92.84,-92.4,-91.51,-89.74,-85.94,-77.74,-61.94",\
 "-98.6,-98.16,-97.72,-96.83,-95.06,-91.26,-83.06,-67.25");
        }
      }
    }
    pin("m_axis_rxout_tvalid") {
      direction : output;
      capacitance : 0.2092;
      rise_capacitance : 0.209203;
      rise_capacitance_range (0.209203, 0.209203);
      fall_capacitance : 0.209203;
      fall_capacitance_range (0.209203, 0.209203);
      max_transition : 80.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_4) {
 values("387.48,397.41,463.46,538.15,687.31",\
 "393.3,403.22,469.28,543.97,693.13",\
 "397.62,407.55,473.61,548.29,697.45",\
 "403.22,413.15,479.2,553.89,703.05");
        }
        rise_transition(template_5) {
 values("8.87,16.94,27.03,48,91.03,177.85,352.1,700.82");
        }
        cell_fall(template_6) {
 values("382.99,391.73,399.73,442.82,499.36,612.19",\
 "388.81,397.55,405.54,448.64,505.17,618.01",\
 "393.13,401.88,409.87,452.97,509.5,622.34",\
 "398.73,407.47,415.46,458.56,515.09,627.93");
        }
        fall_transition(template_7) {
 values("9.1,14.86,36.96,67.44,129.59,254.91,506.43");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_4) {
 values("417.89,427.82,493.86,568.56,717.71",\
 "423.7,433.63,499.67,574.37,723.52",\
 "428.02,437.96,504,578.69,727.85",\
 "433.63,443.57,509.61,584.3,733.46");
        }
        rise_transition(template_5) {
 values("9.04,17.05,27.1,48.03,91.04,177.86,352.1,700.83");
        }
        cell_fall(template_6) {
 values("413.77,422.52,430.51,473.56,530.09,642.93",\
 "419.58,428.33,436.32,479.37,535.9,648.74",\
 "423.91,432.65,440.64,483.7,540.23,653.06",\
 "429.52,438.26,446.25,489.31,545.84,658.67");
        }
        fall_transition(template_7) {
 values("9.28,15.01,37.06,67.53,129.67,254.98,506.5");
        }
      }
    }
  }
}
