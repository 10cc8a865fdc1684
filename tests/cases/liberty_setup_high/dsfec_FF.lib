/* cut from the release 1.1 model at FF that make views wrote (flow/views_liberty.tcl): clk_ring and the ring ports only, with 11 ps added to every setup figure of ring_shift */
library (dsfec_FF) {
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
  nom_temperature : 0.0;
  nom_voltage : 0.77;

  voltage_map("VDD", 0.77);
  voltage_map("VSS", 0.00);
  lu_table_template(template_3) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.116");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.116");
  }
  lu_table_template(template_30) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.116");
    index_2("0,5,10,20,40,80,160,315.635");
  }
  lu_table_template(template_31) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.116");
    index_2("0,5,10,20,40,80,160,309.042");
  }
  lu_table_template(template_32) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,20,40,80,160,319.116");
    index_2("0.2286,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_33) {
    variable_1 : total_output_net_capacitance;
    index_1("0.2286,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_34) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,20,40,80,160,319.116");
    index_2("0.2286,2.88,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_35) {
    variable_1 : total_output_net_capacitance;
    index_1("0.2286,1.44,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_36) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.116");
    index_2("0,5,10,20,40,80,160,306.736");
  }
  lu_table_template(template_37) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.116");
    index_2("0,5,10,20,40,80,160,318.748");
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
      capacitance : 2.9138;
      rise_capacitance : 2.911260;
      rise_capacitance_range (2.290440, 2.911260);
      fall_capacitance : 2.913779;
      fall_capacitance_range (2.273230, 2.913779);
      max_transition : 319.11646;
      timing() {
        related_pin : "clk_ring";
        timing_type : min_pulse_width;
        rise_constraint(template_3) {
 values("35.01,34.96,34.88,34.51,33.43,31.32,26.59,16.74");
        }
        fall_constraint(template_3) {
 values("37.21,37.52,37.85,38.63,40.33,43.34,49.33,60.85");
        }
      }
      timing() {
        related_pin : "clk_ring";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("689.36133");
        }
        fall_constraint(scalar) {
          values("689.36133");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_4) {
 values("54.85,56.08,57.27,59.23,61.77,65.14,68.96,72.68");
        }
        cell_fall(template_4) {
 values("57,58.41,59.8,62.34,66.27,72.2,81.38,95.8");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_4) {
 values("61.09,62.31,63.5,65.44,67.97,71.32,75.12,78.79");
        }
        cell_fall(template_4) {
 values("63.54,64.95,66.33,68.85,72.77,78.68,87.85,102.18");
        }
      }
    }
    pin("ring_capture") {
      direction : input;
      capacitance : 3.7938;
      rise_capacitance : 3.793808;
      rise_capacitance_range (3.665455, 3.793808);
      fall_capacitance : 3.793472;
      fall_capacitance_range (3.658147, 3.793472);
      max_transition : 315.63519;
      timing() {
        related_pin : "clk_ring";
        timing_type : hold_rising;
        rise_constraint(template_30) {
 values("-19.2,-20.67,-22.01,-24.33,-27.85,-32.63,-39.05,-46.8",\
 "-17.92,-19.38,-20.72,-23.05,-26.56,-31.34,-37.77,-45.51",\
 "-16.68,-18.14,-19.48,-21.8,-25.32,-30.1,-36.52,-44.27",\
 "-14.64,-16.1,-17.44,-19.76,-23.28,-28.06,-34.48,-42.23",\
 "-11.98,-13.44,-14.78,-17.11,-20.62,-25.4,-31.82,-39.57",\
 "-8.46,-9.92,-11.26,-13.59,-17.1,-21.88,-28.3,-36.05",\
 "-4.47,-5.93,-7.27,-9.6,-13.11,-17.89,-24.31,-32.06",\
 "-0.62,-2.08,-3.42,-5.74,-9.26,-14.04,-20.46,-28.21");
        }
        fall_constraint(template_30) {
 values("-10.89,-12.42,-13.94,-16.75,-21.48,-28.31,-38.13,-52.14",\
 "-9.61,-11.14,-12.65,-15.47,-20.19,-27.02,-36.84,-50.86",\
 "-8.36,-9.89,-11.41,-14.22,-18.95,-25.78,-35.6,-49.61",\
 "-6.32,-7.85,-9.37,-12.18,-16.91,-23.74,-33.56,-47.57",\
 "-3.67,-5.2,-6.71,-9.52,-14.25,-21.08,-30.9,-44.91",\
 "-0.14,-1.68,-3.19,-6,-10.73,-17.56,-27.38,-41.39",\
 "3.84,2.31,0.8,-2.01,-6.74,-13.57,-23.39,-37.4",\
 "7.7,6.17,4.65,1.84,-2.89,-9.72,-19.54,-33.55");
        }
      }
      timing() {
        related_pin : "clk_ring";
        timing_type : setup_rising;
        rise_constraint(template_30) {
 values("289.78,291.4,292.87,295.42,299.3,304.59,311.71,320.31",\
 "288.61,290.23,291.71,294.26,298.14,303.43,310.55,319.15",\
 "287.48,289.1,290.57,293.12,297,302.3,309.41,318.01",\
 "285.62,287.24,288.71,291.26,295.14,300.44,307.55,316.15",\
 "283.2,284.82,286.29,288.85,292.73,298.02,305.14,313.74",\
 "280,281.62,283.1,285.65,289.53,294.82,301.94,310.54",\
 "276.38,278,279.47,282.02,285.9,291.19,298.31,306.91",\
 "272.84,274.46,275.93,278.49,282.36,287.66,294.77,303.38");
        }
        fall_constraint(template_30) {
 values("278.34,280.03,281.7,284.78,289.92,297.37,308.1,323.38",\
 "277.18,278.87,280.54,283.61,288.76,296.2,306.93,322.22",\
 "276.04,277.73,279.4,282.48,287.63,295.07,305.8,321.08",\
 "274.18,275.87,277.54,280.62,285.77,293.21,303.94,319.22",\
 "271.76,273.46,275.12,278.2,283.35,290.79,301.52,316.81",\
 "268.57,270.26,271.93,275,280.15,287.59,298.32,313.61",\
 "264.94,266.63,268.3,271.38,276.52,283.97,294.7,309.98",\
 "261.4,263.1,264.76,267.84,272.99,280.43,291.16,306.44");
        }
      }
    }
    pin("ring_in") {
      direction : input;
      capacitance : 8.8303;
      rise_capacitance : 8.830281;
      rise_capacitance_range (8.701929, 8.830281);
      fall_capacitance : 8.829946;
      fall_capacitance_range (8.694621, 8.829946);
      max_transition : 309.04221;
      timing() {
        related_pin : "clk_ring";
        timing_type : hold_rising;
        rise_constraint(template_31) {
 values("18.21,16.88,15.61,13.73,10.66,6.17,0.06,-7.08",\
 "19.49,18.17,16.89,15.02,11.95,7.46,1.35,-5.79",\
 "20.74,19.41,18.14,16.26,13.19,8.7,2.59,-4.55",\
 "22.78,21.45,20.18,18.3,15.23,10.74,4.63,-2.51",\
 "25.44,24.11,22.84,20.96,17.89,13.4,7.29,0.15",\
 "28.96,27.63,26.36,24.48,21.41,16.92,10.81,3.67",\
 "32.95,31.62,30.35,28.47,25.4,20.91,14.8,7.66",\
 "36.8,35.47,34.2,32.32,29.25,24.76,18.65,11.51");
        }
        fall_constraint(template_31) {
 values("29.87,28.35,26.87,24.44,20.36,14.13,4.98,-7.71",\
 "31.15,29.63,28.15,25.72,21.65,15.41,6.27,-6.43",\
 "32.4,30.88,29.4,26.97,22.89,16.65,7.51,-5.19",\
 "34.44,32.92,31.44,29.01,24.93,18.69,9.55,-3.15",\
 "37.09,35.57,34.09,31.66,27.59,21.35,12.21,-0.49",\
 "40.61,39.09,37.61,35.18,31.11,24.87,15.73,3.03",\
 "44.6,43.08,41.6,39.17,35.1,28.86,19.72,7.02",\
 "48.46,46.94,45.46,43.03,38.95,32.72,23.57,10.88");
        }
      }
      timing() {
        related_pin : "clk_ring";
        timing_type : setup_rising;
        rise_constraint(template_31) {
 values("11.62,13.08,14.46,16.53,19.91,24.85,31.6,39.49",\
 "10.45,11.92,13.3,15.37,18.74,23.69,30.43,38.33",\
 "9.32,10.78,12.16,14.24,17.61,22.55,29.3,37.19",\
 "7.46,8.92,10.3,12.37,15.75,20.69,27.44,35.33",\
 "5.04,6.5,7.88,9.96,13.33,18.28,25.02,32.91",\
 "1.84,3.3,4.68,6.76,10.13,15.08,21.82,29.71",\
 "-1.78,-0.32,1.06,3.13,6.51,11.45,18.19,26.09",\
 "-5.32,-3.86,-2.48,-0.4,2.97,7.92,14.66,22.55");
        }
        fall_constraint(template_31) {
 values("10.42,12.09,13.7,16.38,20.84,27.68,37.71,51.66",\
 "9.25,10.93,12.54,15.22,19.67,26.51,36.54,50.49",\
 "8.12,9.79,11.4,14.08,18.54,25.38,35.41,49.36",\
 "6.26,7.93,9.54,12.22,16.68,23.52,33.55,47.5",\
 "3.84,5.52,7.13,9.8,14.26,21.1,31.13,45.08",\
 "0.64,2.32,3.93,6.6,11.06,17.9,27.93,41.88",\
 "-2.99,-1.31,0.3,2.98,7.44,14.28,24.31,38.26",\
 "-6.52,-4.85,-3.23,-0.56,3.9,10.74,20.77,34.72");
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
        cell_rise(template_32) {
 values("170.03,174.57,186.99,234.57,297.85",\
 "172.44,176.99,189.41,236.99,300.26",\
 "174.4,178.94,191.37,238.94,302.22",\
 "176.95,181.49,193.91,241.49,304.77",\
 "180.31,184.86,197.28,244.86,308.13",\
 "184.13,188.67,201.1,248.67,311.95",\
 "187.85,192.39,204.82,252.39,315.67");
        }
        rise_transition(template_33) {
 values("5.22,8.48,12.69,21.59,39.83,77.07,152.17,302.79");
        }
        cell_fall(template_34) {
 values("170.09,174.53,178.56,199.82,227.65,283.27",\
 "172.51,176.95,180.98,202.24,230.07,285.69",\
 "174.47,178.91,182.94,204.2,232.03,287.65",\
 "177.01,181.45,185.48,206.74,234.57,290.19",\
 "180.38,184.82,188.85,210.11,237.94,293.56",\
 "184.2,188.64,192.66,213.93,241.76,297.37",\
 "187.92,192.36,196.39,217.65,245.48,301.1");
        }
        fall_transition(template_35) {
 values("5.12,7.93,19.01,34.46,66.14,130.22,258.91");
        }
      }
      timing() {
        related_pin : "clk_ring";
        timing_type : rising_edge;
        cell_rise(template_32) {
 values("176.76,181.31,193.73,241.31,304.59",\
 "179.17,183.71,196.14,243.72,307",\
 "181.11,185.66,198.08,245.66,308.94",\
 "183.64,188.19,200.61,248.19,311.47",\
 "186.99,191.54,203.97,251.54,314.82",\
 "190.79,195.34,207.77,255.34,318.62",\
 "194.46,199.01,211.44,259.01,322.29");
        }
        rise_transition(template_33) {
 values("5.25,8.51,12.72,21.61,39.84,77.08,152.18,302.79");
        }
        cell_fall(template_34) {
 values("176.74,181.19,185.22,206.49,234.32,289.93",\
 "179.14,183.59,187.63,208.9,236.73,292.34",\
 "181.09,185.54,189.57,210.84,238.67,294.28",\
 "183.62,188.07,192.1,213.37,241.2,296.82",\
 "186.97,191.42,195.46,216.72,244.55,300.17",\
 "190.77,195.22,199.25,220.52,248.35,303.97",\
 "194.44,198.89,202.92,224.19,252.02,307.64");
        }
        fall_transition(template_35) {
 values("5.19,8,19.06,34.51,66.17,130.25,258.94");
        }
      }
    }
    pin("ring_shift") {
      direction : input;
      capacitance : 10.0391;
      rise_capacitance : 10.039062;
      rise_capacitance_range (9.910710, 10.039062);
      fall_capacitance : 10.038727;
      fall_capacitance_range (9.903402, 10.038727);
      max_transition : 306.73615;
      timing() {
        related_pin : "clk_ring";
        timing_type : hold_rising;
        rise_constraint(template_36) {
 values("-14.39,-15.73,-16.83,-18.7,-21.59,-25.92,-31.77,-38.45",\
 "-13.1,-14.45,-15.55,-17.41,-20.31,-24.64,-30.49,-37.16",\
 "-11.86,-13.2,-14.31,-16.17,-19.06,-23.39,-29.24,-35.92",\
 "-9.82,-11.16,-12.27,-14.13,-17.02,-21.35,-27.2,-33.88",\
 "-7.16,-8.51,-9.61,-11.47,-14.37,-18.7,-24.55,-31.22",\
 "-3.64,-4.99,-6.09,-7.95,-10.85,-15.18,-21.03,-27.7",\
 "0.35,-1,-2.1,-3.96,-6.86,-11.19,-17.04,-23.71",\
 "4.2,2.86,1.76,-0.1,-3,-7.33,-13.18,-19.86");
        }
        fall_constraint(template_36) {
 values("-21.8,-23.33,-24.66,-27.05,-30.89,-36.92,-45.83,-58.12",\
 "-20.51,-22.04,-23.37,-25.76,-29.61,-35.63,-44.55,-56.83",\
 "-19.27,-20.8,-22.13,-24.52,-28.37,-34.39,-43.3,-55.59",\
 "-17.23,-18.76,-20.09,-22.48,-26.33,-32.35,-41.26,-53.55",\
 "-14.57,-16.1,-17.43,-19.82,-23.67,-29.69,-38.61,-50.89",\
 "-11.05,-12.58,-13.91,-16.3,-20.15,-26.17,-35.08,-47.37",\
 "-7.06,-8.59,-9.92,-12.31,-16.16,-22.18,-31.1,-43.38",\
 "-3.21,-4.74,-6.07,-8.46,-12.31,-18.33,-27.24,-39.53");
        }
      }
      timing() {
        related_pin : "clk_ring";
        timing_type : setup_rising;
        rise_constraint(template_36) {
 values("233.72,235.21,236.39,238.46,241.64,246.4,252.88,260.3",\
 "232.56,234.04,235.23,237.29,240.48,245.24,251.72,259.14",\
 "231.43,232.91,234.1,236.16,239.35,244.11,250.58,258.01",\
 "229.56,231.05,232.24,234.3,237.48,242.25,248.72,256.15",\
 "227.15,228.63,229.82,231.88,235.07,239.83,246.3,253.73",\
 "223.95,225.43,226.62,228.68,231.87,236.63,243.1,250.53",\
 "220.32,221.81,222.99,225.05,228.24,233,239.48,246.9",\
 "216.79,218.27,219.46,221.52,224.71,229.47,235.94,243.37");
        }
        fall_constraint(template_36) {
 values("227.55,229.24,230.69,233.35,237.59,244.26,254.13,267.75",\
 "226.39,228.08,229.53,232.18,236.42,243.09,252.96,266.59",\
 "225.26,226.94,228.4,231.05,235.29,241.96,251.83,265.46",\
 "223.39,225.08,226.53,229.19,233.43,240.1,249.97,263.59",\
 "220.98,222.67,224.12,226.77,231.01,237.68,247.55,261.18",\
 "217.78,219.47,220.92,223.57,227.81,234.48,244.35,257.98",\
 "214.15,215.84,217.29,219.94,224.19,230.86,240.73,254.35",\
 "210.62,212.31,213.76,216.41,220.65,227.32,237.19,250.82");
        }
      }
    }
    pin("ring_update") {
      direction : input;
      capacitance : 1.9828;
      rise_capacitance : 1.982777;
      rise_capacitance_range (1.854424, 1.982777);
      fall_capacitance : 1.982440;
      fall_capacitance_range (1.847116, 1.982440);
      max_transition : 318.74805;
      timing() {
        related_pin : "clk_ring";
        timing_type : hold_rising;
        rise_constraint(template_37) {
 values("-8.51,-9.97,-11.4,-13.96,-17.64,-22.54,-28.99,-36.61",\
 "-7.22,-8.69,-10.12,-12.67,-16.35,-21.25,-27.7,-35.32",\
 "-5.98,-7.44,-8.88,-11.43,-15.11,-20.01,-26.46,-34.08",\
 "-3.94,-5.4,-6.84,-9.39,-13.07,-17.97,-24.42,-32.04",\
 "-1.28,-2.75,-4.18,-6.73,-10.41,-15.31,-21.76,-29.38",\
 "2.24,0.77,-0.66,-3.21,-6.89,-11.79,-18.24,-25.86",\
 "6.23,4.76,3.33,0.78,-2.9,-7.8,-14.25,-21.87",\
 "10.08,8.62,7.18,4.63,0.95,-3.95,-10.4,-18.02");
        }
        fall_constraint(template_37) {
 values("1.49,-0.07,-1.61,-4.59,-9.43,-16.23,-25.87,-39.65",\
 "2.77,1.22,-0.33,-3.31,-8.15,-14.95,-24.59,-38.36",\
 "4.01,2.46,0.92,-2.06,-6.9,-13.7,-23.34,-37.12",\
 "6.05,4.5,2.96,-0.02,-4.86,-11.66,-21.3,-35.08",\
 "8.71,7.16,5.61,2.64,-2.21,-9.01,-18.64,-32.42",\
 "12.23,10.68,9.13,6.16,1.31,-5.49,-15.12,-28.9",\
 "16.22,14.67,13.12,10.15,5.3,-1.5,-11.13,-24.91",\
 "20.08,18.52,16.98,14,9.16,2.36,-7.28,-21.06");
        }
      }
      timing() {
        related_pin : "clk_ring";
        timing_type : setup_rising;
        rise_constraint(template_37) {
 values("154.24,155.86,157.43,160.24,164.3,169.71,176.85,185.24",\
 "153.07,154.69,156.27,159.08,163.14,168.55,175.68,184.08",\
 "151.94,153.56,155.14,157.95,162,167.41,174.55,182.94",\
 "150.08,151.7,153.27,156.08,160.14,165.55,172.69,181.08",\
 "147.66,149.28,150.86,153.67,157.73,163.14,170.27,178.67",\
 "144.46,146.08,147.66,150.47,154.53,159.94,167.07,175.47",\
 "140.84,142.45,144.03,146.84,150.9,156.31,163.44,171.84",\
 "137.3,138.92,140.5,143.31,147.37,152.78,159.91,168.31");
        }
        fall_constraint(template_37) {
 values("168.51,170.22,171.93,175.21,180.55,188.07,198.73,213.96",\
 "167.34,169.06,170.76,174.04,179.39,186.9,197.57,212.79",\
 "166.21,167.92,169.63,172.91,178.26,185.77,196.43,211.66",\
 "164.35,166.06,167.77,171.05,176.39,183.91,194.57,209.8",\
 "161.93,163.64,165.35,168.63,173.98,181.49,192.16,207.38",\
 "158.73,160.45,162.15,165.43,170.78,178.29,188.96,204.18",\
 "155.1,156.82,158.52,161.81,167.15,174.67,185.33,200.56",\
 "151.57,153.28,154.99,158.27,163.62,171.13,181.8,197.02");
        }
      }
    }
  }
}
