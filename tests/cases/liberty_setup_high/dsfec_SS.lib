/* cut from the release 1.1 model at SS that make views wrote (flow/views_liberty.tcl): clk_ring and the ring ports only, with 11 ps added to every setup figure of ring_shift */
library (dsfec_SS) {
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
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_3) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.261");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.261");
  }
  lu_table_template(template_27) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.261");
    index_2("0,5,10,20,40,80,160,315.784");
  }
  lu_table_template(template_28) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.261");
    index_2("0,5,10,20,40,80,160,309.212");
  }
  lu_table_template(template_29) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.261");
    index_2("0.2286,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_30) {
    variable_1 : total_output_net_capacitance;
    index_1("0.2286,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_31) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.261");
    index_2("0.2286,2.88,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_32) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.261");
    index_2("0,5,10,20,40,80,160,306.915");
  }
  lu_table_template(template_33) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.261");
    index_2("0,5,10,20,40,80,160,318.822");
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
      capacitance : 2.4567;
      rise_capacitance : 2.455210;
      rise_capacitance_range (1.844120, 2.455210);
      fall_capacitance : 2.456730;
      fall_capacitance_range (1.823980, 2.456730);
      max_transition : 319.26071;
      timing() {
        related_pin : "clk_ring";
        timing_type : min_pulse_width;
        rise_constraint(template_3) {
 values("66.21,66.34,66.48,66.62,66.3,64.85,62.3,57.03");
        }
        fall_constraint(template_3) {
 values("72.98,73.13,73.3,73.74,75.1,77.88,82.25,90.45");
        }
      }
      timing() {
        related_pin : "clk_ring";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("1109.71191");
        }
        fall_constraint(scalar) {
          values("1109.71191");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_4) {
 values("83.53,84.95,86.38,89.39,94.43,101.1,109.98,120.87");
        }
        cell_fall(template_4) {
 values("89.34,90.77,92.21,95.37,101.25,110.03,122.4,140");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_4) {
 values("92.7,94.12,95.55,98.54,103.56,110.12,118.88,129.79");
        }
        cell_fall(template_4) {
 values("98.18,99.61,101.06,104.21,110.06,118.74,130.94,148.6");
        }
      }
    }
    pin("ring_capture") {
      direction : input;
      capacitance : 3.7233;
      rise_capacitance : 3.723266;
      rise_capacitance_range (3.583581, 3.723266);
      fall_capacitance : 3.723141;
      fall_capacitance_range (3.577551, 3.723141);
      max_transition : 315.78360;
      timing() {
        related_pin : "clk_ring";
        timing_type : hold_rising;
        rise_constraint(template_27) {
 values("-73.34,-75.11,-76.83,-80.2,-86.42,-96.33,-110.38,-129.76",\
 "-71.85,-73.61,-75.34,-78.71,-84.93,-94.84,-108.89,-128.27",\
 "-70.34,-72.11,-73.84,-77.2,-83.42,-93.34,-107.39,-126.76",\
 "-67.2,-68.97,-70.7,-74.06,-80.28,-90.19,-104.24,-123.62",\
 "-61.93,-63.7,-65.43,-68.79,-75.01,-84.93,-98.98,-118.35",\
 "-55.04,-56.81,-58.54,-61.9,-68.12,-78.04,-92.09,-111.46",\
 "-45.84,-47.61,-49.34,-52.7,-58.92,-68.84,-82.89,-102.26",\
 "-34.39,-36.16,-37.88,-41.25,-47.47,-57.38,-71.43,-90.81");
        }
        fall_constraint(template_27) {
 values("-49.42,-50.99,-52.69,-56.08,-62.57,-73.87,-89.36,-109.52",\
 "-47.93,-49.5,-51.2,-54.59,-61.08,-72.38,-87.87,-108.03",\
 "-46.42,-48,-49.69,-53.09,-59.57,-70.87,-86.37,-106.52",\
 "-43.28,-44.86,-46.55,-49.95,-56.43,-67.73,-83.22,-103.38",\
 "-38.01,-39.59,-41.28,-44.68,-51.17,-62.46,-77.96,-98.11",\
 "-31.12,-32.7,-34.39,-37.79,-44.27,-55.57,-71.07,-91.22",\
 "-21.92,-23.5,-25.19,-28.59,-35.07,-46.37,-61.86,-82.02",\
 "-10.47,-12.04,-13.73,-17.13,-23.62,-34.91,-50.41,-70.56");
        }
      }
      timing() {
        related_pin : "clk_ring";
        timing_type : setup_rising;
        rise_constraint(template_27) {
 values("627.86,629.83,631.73,635.44,642.29,653.26,668.84,690.31",\
 "626.51,628.48,630.38,634.09,640.94,651.91,667.49,688.96",\
 "625.16,627.12,629.02,632.73,639.58,650.55,666.13,687.6",\
 "622.3,624.26,626.17,629.87,636.73,647.69,663.28,684.75",\
 "617.51,619.47,621.38,625.08,631.94,642.91,658.49,679.96",\
 "611.17,613.13,615.04,618.74,625.6,636.57,652.15,673.62",\
 "602.73,604.69,606.6,610.3,617.16,628.13,643.71,665.18",\
 "592.39,594.35,596.26,599.96,606.82,617.78,633.37,654.84");
        }
        fall_constraint(template_27) {
 values("597.44,599.18,601.06,604.81,611.94,624.25,641.06,662.89",\
 "596.09,597.83,599.71,603.46,610.6,622.9,639.71,661.54",\
 "594.73,596.47,598.35,602.1,609.24,621.54,638.36,660.18",\
 "591.88,593.61,595.49,599.24,606.38,618.68,635.5,657.32",\
 "587.09,588.82,590.7,594.46,601.59,613.9,630.71,652.53",\
 "580.75,582.49,584.37,588.12,595.25,607.56,624.37,646.19",\
 "572.31,574.05,575.93,579.68,586.81,599.12,615.93,637.75",\
 "561.97,563.7,565.58,569.33,576.47,588.77,605.59,627.41");
        }
      }
    }
    pin("ring_in") {
      direction : input;
      capacitance : 8.7597;
      rise_capacitance : 8.759740;
      rise_capacitance_range (8.620054, 8.759740);
      fall_capacitance : 8.759615;
      fall_capacitance_range (8.614024, 8.759615);
      max_transition : 309.21191;
      timing() {
        related_pin : "clk_ring";
        timing_type : hold_rising;
        rise_constraint(template_28) {
 values("9.6,7.9,6.21,2.91,-2.93,-12.43,-26.23,-45.01",\
 "11.09,9.39,7.7,4.4,-1.44,-10.94,-24.74,-43.52",\
 "12.6,10.9,9.21,5.91,0.06,-9.44,-23.23,-42.02",\
 "15.74,14.04,12.35,9.05,3.21,-6.3,-20.09,-38.87",\
 "21.01,19.31,17.62,14.32,8.47,-1.03,-14.82,-33.61",\
 "27.9,26.2,24.51,21.21,15.36,5.86,-7.93,-26.72",\
 "37.1,35.4,33.71,30.41,24.56,15.06,1.27,-17.52",\
 "48.55,46.85,45.16,41.86,36.02,26.52,12.72,-6.06");
        }
        fall_constraint(template_28) {
 values("30.24,28.51,26.79,23.41,17.21,6.83,-7.63,-26.01",\
 "31.73,30,28.28,24.9,18.7,8.32,-6.14,-24.52",\
 "33.23,31.51,29.79,26.4,20.2,9.83,-4.63,-23.01",\
 "36.37,34.65,32.93,29.55,23.35,12.97,-1.49,-19.87",\
 "41.64,39.92,38.2,34.81,28.61,18.24,3.78,-14.6",\
 "48.53,46.81,45.09,41.7,35.5,25.13,10.67,-7.71",\
 "57.73,56.01,54.29,50.91,44.71,34.33,19.87,1.49",\
 "69.19,67.46,65.74,62.36,56.16,45.78,31.33,12.94");
        }
      }
      timing() {
        related_pin : "clk_ring";
        timing_type : setup_rising;
        rise_constraint(template_28) {
 values("43.07,44.95,46.81,50.46,56.89,67.38,82.62,103.44",\
 "41.72,43.6,45.46,49.11,55.55,66.03,81.27,102.09",\
 "40.36,42.24,44.11,47.75,54.19,64.67,79.91,100.73",\
 "37.5,39.38,41.25,44.89,51.33,61.81,77.05,97.87",\
 "32.72,34.59,36.46,40.1,46.54,57.02,72.27,93.08",\
 "26.38,28.25,30.12,33.77,40.2,50.69,65.93,86.74",\
 "17.94,19.81,21.68,25.33,31.76,42.25,57.49,78.3",\
 "7.59,9.47,11.34,14.98,21.42,31.9,47.14,67.96");
        }
        fall_constraint(template_28) {
 values("45.02,46.92,48.82,52.55,59.34,70.67,86.45,106.5",\
 "43.67,45.57,47.47,51.2,57.99,69.32,85.1,105.15",\
 "42.31,44.21,46.11,49.84,56.64,67.96,83.74,103.79",\
 "39.45,41.36,43.26,46.98,53.78,65.11,80.89,100.93",\
 "34.66,36.57,38.47,42.19,48.99,60.32,76.1,96.14",\
 "28.32,30.23,32.13,35.86,42.65,53.98,69.76,89.81",\
 "19.88,21.79,23.69,27.42,34.21,45.54,61.32,81.37",\
 "9.54,11.45,13.35,17.07,23.87,35.2,50.98,71.02");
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
 values("316.31,326.46,355.42,468.09,618.15",\
 "322.17,332.32,361.28,473.95,624.01",\
 "327.21,337.36,366.32,478.99,629.05",\
 "333.88,344.03,372.99,485.66,635.72",\
 "342.76,352.91,381.87,494.54,644.6",\
 "353.65,363.8,392.76,505.43,655.49");
        }
        rise_transition(template_30) {
 values("10.85,18.54,28.46,49,91.88,179.13,354.33,705.27");
        }
        cell_fall(template_31) {
 values("318.58,327.63,335.79,379.09,435.71,549.23",\
 "324.44,333.48,341.65,384.95,441.56,555.09",\
 "329.48,338.52,346.69,389.99,446.61,560.13",\
 "336.15,345.2,353.36,396.66,453.28,566.8",\
 "345.04,354.08,362.25,405.55,462.16,575.69",\
 "355.93,364.97,373.13,416.43,473.05,586.58");
        }
        fall_transition(template_30) {
 values("11,16.44,23.56,38.12,68.56,130.95,257.64,511.68");
        }
      }
      timing() {
        related_pin : "clk_ring";
        timing_type : rising_edge;
        cell_rise(template_29) {
 values("329.86,340.02,368.99,481.65,631.71",\
 "335.7,345.87,374.84,487.5,637.56",\
 "340.72,350.88,379.85,492.52,642.57",\
 "347.28,357.44,386.42,499.08,649.14",\
 "356.04,366.21,395.18,507.84,657.9",\
 "366.95,377.12,406.09,518.75,668.81");
        }
        rise_transition(template_30) {
 values("10.94,18.62,28.53,49.04,91.89,179.14,354.33,705.27");
        }
        cell_fall(template_31) {
 values("332.08,341.15,349.33,392.64,449.23,562.76",\
 "337.93,347,355.18,398.49,455.08,568.6",\
 "342.94,352.01,360.19,403.5,460.09,573.62",\
 "349.51,358.58,366.76,410.07,466.66,580.18",\
 "358.27,367.34,375.52,418.83,475.42,588.94",\
 "369.18,378.25,386.43,429.74,486.33,599.85");
        }
        fall_transition(template_30) {
 values("11.12,16.54,23.65,38.18,68.6,130.96,257.65,511.68");
        }
      }
    }
    pin("ring_shift") {
      direction : input;
      capacitance : 9.9685;
      rise_capacitance : 9.968521;
      rise_capacitance_range (9.828836, 9.968521);
      fall_capacitance : 9.968396;
      fall_capacitance_range (9.822805, 9.968396);
      max_transition : 306.91516;
      timing() {
        related_pin : "clk_ring";
        timing_type : hold_rising;
        rise_constraint(template_32) {
 values("-59.05,-60.75,-62.44,-65.77,-71.47,-80.79,-94.5,-112.68",\
 "-57.56,-59.26,-60.95,-64.28,-69.98,-79.3,-93.01,-111.19",\
 "-56.05,-57.76,-59.45,-62.78,-68.48,-77.8,-91.51,-109.69",\
 "-52.91,-54.62,-56.3,-59.63,-65.34,-74.66,-88.36,-106.55",\
 "-47.64,-49.35,-51.04,-54.37,-60.07,-69.39,-83.1,-101.28",\
 "-40.75,-42.46,-44.14,-47.48,-53.18,-62.5,-76.21,-94.39",\
 "-31.55,-33.26,-34.94,-38.28,-43.98,-53.3,-67,-85.19",\
 "-20.09,-21.8,-23.49,-26.82,-32.52,-41.84,-55.55,-73.73");
        }
        fall_constraint(template_32) {
 values("-64.47,-66.19,-67.9,-71.29,-77.32,-87.29,-101.33,-119.09",\
 "-62.98,-64.7,-66.41,-69.8,-75.83,-85.8,-99.84,-117.6",\
 "-61.47,-63.19,-64.9,-68.3,-74.32,-84.29,-98.33,-116.1",\
 "-58.33,-60.05,-61.76,-65.16,-71.18,-81.15,-95.19,-112.95",\
 "-53.06,-54.78,-56.49,-59.89,-65.91,-75.88,-89.92,-107.69",\
 "-46.17,-47.89,-49.6,-53,-59.02,-68.99,-83.03,-100.8",\
 "-36.97,-38.69,-40.4,-43.8,-49.82,-59.79,-73.83,-91.59",\
 "-25.51,-27.24,-28.94,-32.34,-38.37,-48.33,-62.37,-80.14");
        }
      }
      timing() {
        related_pin : "clk_ring";
        timing_type : setup_rising;
        rise_constraint(template_32) {
 values("488.76,490.64,492.5,496.17,502.45,512.71,527.81,547.93",\
 "487.41,489.29,491.15,494.83,501.1,511.36,526.46,546.58",\
 "486.05,487.93,489.79,493.47,499.74,510,525.11,545.22",\
 "483.19,485.07,486.93,490.61,496.88,507.14,522.25,542.37",\
 "478.4,480.29,482.14,485.82,492.09,502.36,517.46,537.58",\
 "472.06,473.95,475.8,479.48,485.75,496.02,511.12,531.24",\
 "463.62,465.51,467.37,471.04,477.31,487.58,502.68,522.8",\
 "453.28,455.16,457.02,460.7,466.97,477.23,492.34,512.46");
        }
        fall_constraint(template_32) {
 values("477.35,479.25,481.14,484.89,491.53,502.55,518.12,537.8",\
 "476,477.9,479.79,483.54,490.19,501.2,516.77,536.45",\
 "474.64,476.54,478.43,482.18,488.83,499.84,515.41,535.1",\
 "471.78,473.69,475.57,479.33,485.97,496.98,512.55,532.24",\
 "466.99,468.9,470.78,474.54,481.18,492.19,507.76,527.45",\
 "460.66,462.56,464.45,468.2,474.84,485.85,501.42,521.11",\
 "452.22,454.12,456.01,459.76,466.4,477.42,492.98,512.67",\
 "441.87,443.78,445.66,449.42,456.06,467.07,482.64,502.33");
        }
      }
    }
    pin("ring_update") {
      direction : input;
      capacitance : 1.9122;
      rise_capacitance : 1.912235;
      rise_capacitance_range (1.772550, 1.912235);
      fall_capacitance : 1.912110;
      fall_capacitance_range (1.766520, 1.912110);
      max_transition : 318.82245;
      timing() {
        related_pin : "clk_ring";
        timing_type : hold_rising;
        rise_constraint(template_33) {
 values("-50.6,-52.39,-54.16,-57.56,-64.08,-74.34,-88.67,-108.8",\
 "-49.11,-50.9,-52.67,-56.07,-62.59,-72.85,-87.18,-107.31",\
 "-47.61,-49.39,-51.16,-54.56,-61.08,-71.35,-85.67,-105.81",\
 "-44.46,-46.25,-48.02,-51.42,-57.94,-68.2,-82.53,-102.66",\
 "-39.2,-40.98,-42.75,-46.15,-52.67,-62.94,-77.26,-97.4",\
 "-32.31,-34.09,-35.86,-39.26,-45.78,-56.05,-70.37,-90.51",\
 "-23.1,-24.89,-26.66,-30.06,-36.58,-46.85,-61.17,-81.31",\
 "-11.65,-13.44,-15.21,-18.61,-25.13,-35.39,-49.72,-69.85");
        }
        fall_constraint(template_33) {
 values("-28.54,-30.1,-31.69,-35.13,-41.85,-53.3,-68.69,-88.77",\
 "-27.05,-28.61,-30.2,-33.64,-40.36,-51.81,-67.2,-87.28",\
 "-25.54,-27.1,-28.69,-32.13,-38.85,-50.3,-65.69,-85.77",\
 "-22.4,-23.96,-25.55,-28.99,-35.71,-47.16,-62.55,-82.63",\
 "-17.14,-18.69,-20.28,-23.72,-30.44,-41.89,-57.28,-77.36",\
 "-10.24,-11.8,-13.39,-16.83,-23.55,-35,-50.39,-70.47",\
 "-1.04,-2.6,-4.19,-7.63,-14.35,-25.8,-41.19,-61.27",\
 "10.41,8.85,7.26,3.83,-2.89,-14.35,-29.74,-49.82");
        }
      }
      timing() {
        related_pin : "clk_ring";
        timing_type : setup_rising;
        rise_constraint(template_33) {
 values("346.39,348.35,350.3,354.07,361.26,372.58,388.41,410.57",\
 "345.04,347,348.95,352.72,359.91,371.23,387.06,409.23",\
 "343.68,345.65,347.59,351.36,358.55,369.87,385.7,407.87",\
 "340.82,342.79,344.74,348.5,355.69,367.01,382.84,405.01",\
 "336.03,338,339.95,343.71,350.9,362.22,378.05,400.22",\
 "329.69,331.66,333.61,337.38,344.56,355.88,371.71,393.88",\
 "321.25,323.22,325.17,328.94,336.12,347.44,363.27,385.44",\
 "310.91,312.88,314.83,318.59,325.78,337.1,352.93,375.1");
        }
        fall_constraint(template_33) {
 values("368.18,369.9,371.67,375.46,382.88,395.53,412.55,434.78",\
 "366.83,368.55,370.32,374.11,381.53,394.18,411.2,433.43",\
 "365.47,367.19,368.96,372.76,380.17,392.82,409.84,432.07",\
 "362.61,364.34,366.1,369.9,377.31,389.96,406.98,429.22",\
 "357.82,359.55,361.31,365.11,372.52,385.17,402.19,424.43",\
 "351.49,353.21,354.97,358.77,366.18,378.84,395.86,418.09",\
 "343.05,344.77,346.54,350.33,357.74,370.4,387.42,409.65",\
 "332.7,334.43,336.19,339.99,347.4,360.05,377.07,399.31");
        }
      }
    }
  }
}
