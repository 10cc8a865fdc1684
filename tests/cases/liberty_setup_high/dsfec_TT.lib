/* cut from the release 1.1 model at TT that make views wrote (flow/views_liberty.tcl): clk_ring and the ring ports only, with 11 ps added to every setup figure of ring_shift */
library (dsfec_TT) {
  comment : "Timing through fakeram_32x46 rests on its typical-only view with a 10% derate and is an estimate.";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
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
  nom_temperature : 25.0;
  nom_voltage : 0.70;

  voltage_map("VDD", 0.70);
  voltage_map("VSS", 0.00);
  lu_table_template(template_3) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.203");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.203");
  }
  lu_table_template(template_27) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.203");
    index_2("0,5,10,20,40,80,160,315.725");
  }
  lu_table_template(template_28) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.203");
    index_2("0,5,10,20,40,80,160,309.145");
  }
  lu_table_template(template_29) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.203");
    index_2("0.2286,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_30) {
    variable_1 : total_output_net_capacitance;
    index_1("0.2286,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_31) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.203");
    index_2("0.2286,2.88,5.76,11.52,46.08,92.16");
  }
  lu_table_template(template_32) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.203");
    index_2("0.2286,2.88,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_33) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.203");
    index_2("0,5,10,20,40,80,160,306.845");
  }
  lu_table_template(template_34) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.203");
    index_2("0,5,10,20,40,80,160,318.793");
  }

  cell ("dsfec") {
    area : 13418.295;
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
    pin("clk_ring") {
      direction : input;
      clock : true;
      capacitance : 2.6386;
      rise_capacitance : 2.638570;
      rise_capacitance_range (2.020560, 2.638570);
      fall_capacitance : 2.636930;
      fall_capacitance_range (2.004300, 2.636930);
      max_transition : 319.20331;
      timing() {
        related_pin : "clk_ring";
        timing_type : min_pulse_width;
        rise_constraint(template_3) {
 values("46.63,46.63,46.62,46.38,45.42,43.47,39.42,30.49");
        }
        fall_constraint(template_3) {
 values("48.88,49.16,49.46,50.21,52,55.1,60.74,71.62");
        }
      }
      timing() {
        related_pin : "clk_ring";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("839.26562");
        }
        fall_constraint(scalar) {
          values("839.26562");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_4) {
 values("65.21,66.53,67.84,70.39,74,78.71,84.44,90.79");
        }
        cell_fall(template_4) {
 values("68.42,69.88,71.34,74.38,79.37,86.6,97.18,113.46");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_4) {
 values("72.56,73.88,75.2,77.72,81.32,86,91.71,97.93");
        }
        cell_fall(template_4) {
 values("75.84,77.3,78.77,81.79,86.77,93.97,104.53,120.63");
        }
      }
    }
    pin("ring_capture") {
      direction : input;
      capacitance : 3.7510;
      rise_capacitance : 3.751045;
      rise_capacitance_range (3.616104, 3.751045);
      fall_capacitance : 3.750996;
      fall_capacitance_range (3.610807, 3.750996);
      max_transition : 315.72516;
      timing() {
        related_pin : "clk_ring";
        timing_type : hold_rising;
        rise_constraint(template_27) {
 values("-39.72,-41.44,-42.99,-45.88,-50.95,-58.08,-67.79,-80.69",\
 "-38.33,-40.06,-41.61,-44.5,-49.56,-56.7,-66.4,-79.31",\
 "-36.95,-38.68,-40.23,-43.11,-48.18,-55.32,-65.02,-77.93",\
 "-34.3,-36.03,-37.58,-40.46,-45.53,-52.67,-62.37,-75.28",\
 "-30.52,-32.25,-33.8,-36.69,-41.75,-48.89,-58.59,-71.5",\
 "-25.61,-27.33,-28.88,-31.77,-36.84,-43.97,-53.68,-66.58",\
 "-19.61,-21.33,-22.88,-25.77,-30.84,-37.97,-47.68,-60.58",\
 "-13.08,-14.8,-16.35,-19.24,-24.31,-31.44,-41.15,-54.05");
        }
        fall_constraint(template_27) {
 values("-25.11,-26.73,-28.43,-31.79,-37.93,-47.07,-60,-77.49",\
 "-23.72,-25.34,-27.04,-30.4,-36.55,-45.68,-58.62,-76.11",\
 "-22.34,-23.96,-25.66,-29.02,-35.17,-44.3,-57.24,-74.73",\
 "-19.69,-21.31,-23.01,-26.37,-32.52,-41.65,-54.59,-72.08",\
 "-15.91,-17.53,-19.23,-22.6,-28.74,-37.88,-50.81,-68.3",\
 "-10.99,-12.61,-14.32,-17.68,-23.82,-32.96,-45.89,-63.38",\
 "-5,-6.62,-8.32,-11.68,-17.82,-26.96,-39.89,-57.39",\
 "1.53,-0.09,-1.79,-5.15,-11.29,-20.43,-33.36,-50.85");
        }
      }
      timing() {
        related_pin : "clk_ring";
        timing_type : setup_rising;
        rise_constraint(template_27) {
 values("410.09,411.99,413.69,416.88,422.46,430.36,441.11,455.45",\
 "408.84,410.74,412.44,415.62,421.21,429.11,439.86,454.2",\
 "407.59,409.49,411.19,414.38,419.96,427.86,438.61,452.95",\
 "405.17,407.07,408.77,411.96,417.54,425.44,436.19,450.53",\
 "401.74,403.64,405.34,408.52,414.11,422.01,432.76,447.1",\
 "397.27,399.17,400.87,404.06,409.64,417.54,428.29,442.63",\
 "391.82,393.72,395.42,398.61,404.2,412.09,422.84,437.18",\
 "385.79,387.69,389.39,392.58,398.16,406.06,416.81,431.15");
        }
        fall_constraint(template_27) {
 values("389.61,391.4,393.27,396.96,403.67,413.65,427.78,446.88",\
 "388.36,390.15,392.02,395.71,402.42,412.4,426.53,445.63",\
 "387.11,388.9,390.77,394.46,401.17,411.15,425.29,444.38",\
 "384.69,386.48,388.36,392.04,398.75,408.74,422.87,441.96",\
 "381.26,383.05,384.92,388.61,395.32,405.3,419.43,438.53",\
 "376.79,378.58,380.46,384.14,390.85,400.83,414.97,434.06",\
 "371.35,373.14,375.01,378.69,385.4,395.39,409.52,428.62",\
 "365.31,367.11,368.98,372.66,379.37,389.36,403.49,422.59");
        }
      }
    }
    pin("ring_in") {
      direction : input;
      capacitance : 8.7875;
      rise_capacitance : 8.787519;
      rise_capacitance_range (8.652577, 8.787519);
      fall_capacitance : 8.787470;
      fall_capacitance_range (8.647281, 8.787470);
      max_transition : 309.14508;
      timing() {
        related_pin : "clk_ring";
        timing_type : hold_rising;
        rise_constraint(template_28) {
 values("13.67,12.1,10.55,7.84,3.33,-3.44,-13.02,-25.28",\
 "15.05,13.48,11.94,9.23,4.71,-2.05,-11.64,-23.9",\
 "16.43,14.86,13.32,10.61,6.09,-0.67,-10.26,-22.52",\
 "19.08,17.51,15.97,13.26,8.74,1.98,-7.61,-19.87",\
 "22.86,21.29,19.75,17.03,12.52,5.75,-3.83,-16.09",\
 "27.78,26.21,24.66,21.95,17.44,10.67,1.09,-11.17",\
 "33.78,32.21,30.66,27.95,23.44,16.67,7.09,-5.17",\
 "40.31,38.74,37.19,34.48,29.97,23.2,13.62,1.36");
        }
        fall_constraint(template_28) {
 values("30.47,28.75,27.04,23.81,18.34,9.94,-2.24,-18.27",\
 "31.85,30.13,28.42,25.19,19.73,11.32,-0.85,-16.89",\
 "33.24,31.51,29.8,26.57,21.11,12.7,0.53,-15.51",\
 "35.89,34.16,32.45,29.22,23.76,15.35,3.18,-12.86",\
 "39.66,37.94,36.23,33,27.54,19.13,6.96,-9.08",\
 "44.58,42.86,41.15,37.92,32.45,24.05,11.87,-4.16",\
 "50.58,48.86,47.15,43.92,38.45,30.04,17.87,1.84",\
 "57.11,55.39,53.68,50.45,44.98,36.58,24.4,8.37");
        }
      }
      timing() {
        related_pin : "clk_ring";
        timing_type : setup_rising;
        rise_constraint(template_28) {
 values("20.51,22.24,23.93,26.93,31.89,39.35,49.97,63.6",\
 "19.26,20.99,22.68,25.68,30.64,38.1,48.71,62.35",\
 "18.01,19.74,21.43,24.43,29.39,36.85,47.47,61.1",\
 "15.59,17.33,19.02,22.02,26.98,34.44,45.05,58.68",\
 "12.16,13.89,15.58,18.58,23.54,31,41.61,55.25",\
 "7.69,9.42,11.12,14.11,19.07,26.53,37.15,50.78",\
 "2.25,3.98,5.67,8.67,13.63,21.09,31.7,45.33",\
 "-3.79,-2.05,-0.36,2.64,7.6,15.06,25.67,39.3");
        }
        fall_constraint(template_28) {
 values("21.05,22.95,24.82,28.38,34.36,43.56,56.91,74.55",\
 "19.8,21.7,23.57,27.13,33.11,42.31,55.66,73.3",\
 "18.55,20.45,22.33,25.88,31.86,41.06,54.41,72.05",\
 "16.13,18.03,19.91,23.47,29.44,38.65,51.99,69.64",\
 "12.7,14.6,16.47,20.03,26.01,35.21,48.56,66.2",\
 "8.23,10.13,12.01,15.56,21.54,30.74,44.09,61.74",\
 "2.79,4.68,6.56,10.12,16.09,25.3,38.64,56.29",\
 "-3.25,-1.35,0.53,4.09,10.06,19.27,32.61,50.26");
        }
      }
    }
    pin("ring_out") {
      direction : output;
      capacitance : 0.2286;
      rise_capacitance : 0.228555;
      rise_capacitance_range (0.228555, 0.228555);
      fall_capacitance : 0.228555;
      fall_capacitance_range (0.228555, 0.228555);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk_ring";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_29) {
 values("223.1,229.62,247.77,318.07,411.69",\
 "228.27,234.79,252.94,323.25,416.87",\
 "231.89,238.41,256.56,326.86,420.49",\
 "236.59,243.11,261.26,331.56,425.19",\
 "242.33,248.84,266.99,337.3,430.92",\
 "248.67,255.19,273.34,343.64,437.27");
        }
        rise_transition(template_30) {
 values("7.16,11.87,17.97,30.87,57.6,112.05,221.53,440.86");
        }
        cell_fall(template_31) {
 values("224.77,230.79,236.24,246.23,303.98,380.85",\
 "229.95,235.96,241.41,251.41,309.16,386.03",\
 "233.56,239.58,245.03,255.02,312.78,389.65",\
 "238.27,244.28,249.73,259.72,317.48,394.35",\
 "244,250.01,255.46,265.46,323.21,400.08",\
 "250.35,256.36,261.81,271.81,329.56,406.43");
        }
        fall_transition(template_30) {
 values("7.05,10.77,15.63,25.7,46.54,89.49,176.21,350.27");
        }
      }
      timing() {
        related_pin : "clk_ring";
        timing_type : rising_edge;
        cell_rise(template_29) {
 values("232.54,239.06,257.22,327.52,421.15",\
 "237.7,244.22,262.38,332.68,426.3",\
 "241.29,247.82,265.97,336.28,429.9",\
 "245.98,252.5,270.66,340.96,434.59",\
 "251.69,258.21,276.37,346.67,440.3",\
 "257.91,264.43,282.59,352.89,446.52");
        }
        rise_transition(template_30) {
 values("7.21,11.91,18.01,30.91,57.61,112.06,221.53,440.86");
        }
        cell_fall(template_32) {
 values("234.15,240.18,245.64,274.94,313.4,390.26",\
 "239.31,245.34,250.8,280.1,318.55,395.42",\
 "242.91,248.94,254.39,283.7,322.15,399.02",\
 "247.59,253.62,259.08,288.38,326.83,403.7",\
 "253.3,259.33,264.79,294.09,332.55,409.41",\
 "259.52,265.55,271.01,300.31,338.77,415.64");
        }
        fall_transition(template_30) {
 values("7.12,10.83,15.68,25.75,46.58,89.51,176.21,350.27");
        }
      }
    }
    pin("ring_shift") {
      direction : input;
      capacitance : 9.9963;
      rise_capacitance : 9.996300;
      rise_capacitance_range (9.861359, 9.996300);
      fall_capacitance : 9.996250;
      fall_capacitance_range (9.856062, 9.996250);
      max_transition : 306.84467;
      timing() {
        related_pin : "clk_ring";
        timing_type : hold_rising;
        rise_constraint(template_33) {
 values("-29.61,-31.18,-32.64,-35.35,-39.67,-46.32,-55.74,-67.55",\
 "-28.22,-29.8,-31.25,-33.96,-38.29,-44.93,-54.36,-66.16",\
 "-26.84,-28.42,-29.87,-32.58,-36.91,-43.55,-52.98,-64.78",\
 "-24.19,-25.77,-27.22,-29.93,-34.26,-40.9,-50.33,-62.13",\
 "-20.41,-21.99,-23.44,-26.15,-30.48,-37.12,-46.55,-58.36",\
 "-15.49,-17.07,-18.52,-21.24,-25.56,-32.2,-41.63,-53.44",\
 "-9.5,-11.07,-12.53,-15.24,-19.56,-26.21,-35.63,-47.44",\
 "-2.96,-4.54,-6,-8.71,-13.03,-19.68,-29.1,-40.91");
        }
        fall_constraint(template_33) {
 values("-36.61,-38.37,-40.04,-43.24,-48.41,-56.52,-68.39,-83.87",\
 "-35.23,-36.98,-38.65,-41.85,-47.03,-55.14,-67.01,-82.48",\
 "-33.85,-35.6,-37.27,-40.47,-45.65,-53.76,-65.63,-81.1",\
 "-31.2,-32.95,-34.62,-37.82,-43,-51.11,-62.98,-78.45",\
 "-27.42,-29.18,-30.84,-34.04,-39.22,-47.33,-59.2,-74.67",\
 "-22.5,-24.26,-25.93,-29.13,-34.3,-42.41,-54.28,-69.75",\
 "-16.5,-18.26,-19.93,-23.13,-28.31,-36.42,-48.29,-63.76",\
 "-9.97,-11.73,-13.4,-16.6,-21.77,-29.88,-41.75,-57.22");
        }
      }
      timing() {
        related_pin : "clk_ring";
        timing_type : setup_rising;
        rise_constraint(template_33) {
 values("325.24,326.98,328.57,331.57,336.31,343.63,354.05,367.15",\
 "323.98,325.73,327.32,330.32,335.06,342.38,352.8,365.9",\
 "322.74,324.48,326.07,329.07,333.81,341.13,351.55,364.65",\
 "320.32,322.06,323.65,326.65,331.4,338.72,349.13,362.23",\
 "316.88,318.63,320.22,323.21,327.96,335.28,345.7,358.8",\
 "312.42,314.16,315.75,318.75,323.49,330.81,341.23,354.33",\
 "306.97,308.71,310.3,313.3,318.05,325.37,335.79,348.88",\
 "300.94,302.68,304.27,307.27,312.02,319.34,329.75,342.85");
        }
        fall_constraint(template_33) {
 values("312.86,314.8,316.63,320.18,325.88,334.85,347.99,365.17",\
 "311.61,313.55,315.38,318.93,324.63,333.6,346.74,363.92",\
 "310.36,312.3,314.13,317.68,323.38,332.35,345.49,362.67",\
 "307.95,309.88,311.72,315.26,320.96,329.93,343.08,360.25",\
 "304.51,306.45,308.28,311.83,317.53,326.5,339.64,356.82",\
 "300.05,301.98,303.81,307.36,313.06,322.03,335.17,352.35",\
 "294.6,296.53,298.37,301.91,307.61,316.58,329.73,346.91",\
 "288.57,290.5,292.34,295.88,301.58,310.55,323.7,340.87");
        }
      }
    }
    pin("ring_update") {
      direction : input;
      capacitance : 1.9400;
      rise_capacitance : 1.940014;
      rise_capacitance_range (1.805073, 1.940014);
      fall_capacitance : 1.939965;
      fall_capacitance_range (1.799776, 1.939965);
      max_transition : 318.79315;
      timing() {
        related_pin : "clk_ring";
        timing_type : hold_rising;
        rise_constraint(template_34) {
 values("-24.64,-26.32,-27.97,-31.04,-36.36,-43.67,-53.65,-66.77",\
 "-23.26,-24.94,-26.59,-29.65,-34.98,-42.29,-52.26,-65.39",\
 "-21.88,-23.56,-25.21,-28.27,-33.6,-40.91,-50.88,-64.01",\
 "-19.23,-20.91,-22.56,-25.62,-30.95,-38.26,-48.23,-61.36",\
 "-15.45,-17.13,-18.78,-21.84,-27.17,-34.48,-44.45,-57.58",\
 "-10.53,-12.21,-13.86,-16.93,-22.25,-29.56,-39.54,-52.66",\
 "-4.53,-6.21,-7.87,-10.93,-16.25,-23.56,-33.54,-46.67",\
 "2,0.32,-1.33,-4.4,-9.72,-17.03,-27.01,-40.13");
        }
        fall_constraint(template_34) {
 values("-9.1,-10.72,-12.36,-15.77,-22.18,-31.41,-44.26,-61.71",\
 "-7.72,-9.34,-10.97,-14.38,-20.8,-30.03,-42.88,-60.33",\
 "-6.33,-7.95,-9.59,-13,-19.42,-28.65,-41.5,-58.95",\
 "-3.68,-5.3,-6.94,-10.35,-16.77,-26,-38.85,-56.3",\
 "0.09,-1.53,-3.17,-6.57,-12.99,-22.22,-35.07,-52.52",\
 "5.01,3.39,1.75,-1.66,-8.07,-17.3,-30.15,-47.6",\
 "11.01,9.39,7.75,4.34,-2.08,-11.3,-24.15,-41.6",\
 "17.54,15.92,14.28,10.87,4.46,-4.77,-17.62,-35.07");
        }
      }
      timing() {
        related_pin : "clk_ring";
        timing_type : setup_rising;
        rise_constraint(template_34) {
 values("219.84,221.71,223.54,226.91,232.78,240.85,251.86,266.39",\
 "218.59,220.46,222.28,225.66,231.53,239.6,250.61,265.13",\
 "217.34,219.21,221.04,224.41,230.28,238.35,249.36,263.89",\
 "214.93,216.79,218.62,221.99,227.86,235.93,246.94,261.47",\
 "211.49,213.36,215.18,218.56,224.43,232.5,243.51,258.03",\
 "207.02,208.89,210.72,214.09,219.96,228.03,239.04,253.57",\
 "201.58,203.44,205.27,208.64,214.51,222.58,233.59,248.12",\
 "195.55,197.41,199.24,202.61,208.48,216.55,227.56,242.09");
        }
        fall_constraint(template_34) {
 values("239.46,241.25,243.07,246.83,253.9,264.1,278.3,297.62",\
 "238.21,240,241.81,245.57,252.65,262.85,277.05,296.37",\
 "236.96,238.75,240.57,244.33,251.4,261.6,275.8,295.12",\
 "234.54,236.33,238.15,241.91,248.99,259.18,273.39,292.71",\
 "231.11,232.9,234.71,238.47,245.55,255.74,269.95,289.27",\
 "226.64,228.43,230.25,234.01,241.09,251.28,265.48,284.8",\
 "221.2,222.99,224.8,228.56,235.64,245.83,260.04,279.36",\
 "215.16,216.95,218.77,222.53,229.61,239.8,254.01,273.33");
        }
      }
    }
  }
}
