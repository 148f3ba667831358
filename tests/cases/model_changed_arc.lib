/* Cut from the SS timing model of the routed design, with the hold arc of s1_axis_tdata[48] raised by 25 ps. */
library (msf_top_slow) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  define (ways_through, pin, string);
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
    index_1("0,5,10,20,40,80,160,319.394");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.394");
  }
  lu_table_template(template_24) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.394");
    index_2("0,5,10,20,40,80,160,318.654");
  }
  lu_table_template(template_33) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.394");
    index_2("0,5,10,20,40,80,160,315.246");
  }
  lu_table_template(template_37) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,312.373");
  }
  lu_table_template(template_38) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,312.373");
  }
  lu_table_template(template_39) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,312.373");
    index_2("0,5,10,20,40,80,160,309.991");
  }
  lu_table_template(template_40) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,312.373");
    index_2("0.6212,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_41) {
    variable_1 : total_output_net_capacitance;
    index_1("0.6212,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_42) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,312.373");
    index_2("0.6212,2.88,5.76,11.52,46.08,92.16");
  }
  lu_table_template(template_43) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,298.83");
    index_2("0.6212,2.88,5.76,11.52,46.08,92.16");
  }
  lu_table_template(template_46) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,312.373");
    index_2("0,5,10,20,40,80,160,311.579");
  }
  lu_table_template(template_59) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.394");
    index_2("0,5,10,20,40,80,160,317.032");
  }
  lu_table_template(template_61) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.394");
    index_2("1.2545,5.76,46.08,92.16");
  }
  lu_table_template(template_62) {
    variable_1 : total_output_net_capacitance;
    index_1("1.2545,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_63) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,314.02");
    index_2("1.2545,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_64) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,314.02");
    index_2("1.2545,2.88,5.76,11.52,46.08,92.16");
  }
  lu_table_template(template_67) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.394");
    index_2("1.4776,5.76,46.08,92.16");
  }
  lu_table_template(template_68) {
    variable_1 : total_output_net_capacitance;
    index_1("1.4776,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_69) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.394");
    index_2("1.4776,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_70) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,314.02");
    index_2("1.4776,2.88,5.76,46.08,92.16");
  }
  lu_table_template(template_71) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,314.02");
    index_2("1.4776,2.88,5.76,11.52,46.08,92.16");
  }
  lu_table_template(template_556) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.394");
    index_2("0.5849,5.76,46.08,92.16");
  }
  lu_table_template(template_557) {
    variable_1 : total_output_net_capacitance;
    index_1("0.5849,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_558) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.394");
    index_2("0.5849,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_559) {
    variable_1 : total_output_net_capacitance;
    index_1("0.5849,1.44,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_597) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.394");
    index_2("1.1319,5.76,46.08,92.16");
  }
  lu_table_template(template_598) {
    variable_1 : total_output_net_capacitance;
    index_1("1.1319,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_1750) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.394");
    index_2("1.7642,5.76,46.08,92.16");
  }
  lu_table_template(template_1751) {
    variable_1 : total_output_net_capacitance;
    index_1("1.7642,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_1752) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.394");
    index_2("1.7642,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_1948) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,312.373");
    index_2("0.2998,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_1949) {
    variable_1 : total_output_net_capacitance;
    index_1("0.2998,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_1950) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,312.373");
    index_2("0.2998,2.88,5.76,11.52,46.08,92.16");
  }
  lu_table_template(template_1951) {
    variable_1 : total_output_net_capacitance;
    index_1("0.2998,1.44,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_2248) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.394");
    index_2("0,5,10,20,40,80,160,319.151");
  }
  cell (msf_top) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.8736;
      rise_capacitance : 1.873588;
      rise_capacitance_range (1.581072, 1.873588);
      fall_capacitance : 1.872688;
      fall_capacitance_range (1.570648, 1.872688);
      max_transition : 319.39404;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("100.5,100.64,100.77,101.07,101.17,99.8,97.47,92.36");
        }
        fall_constraint(template_1) {
 values("182.51,182.66,182.81,183.12,184.25,187.63,192.64,201.25");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("966.32715");
        }
        fall_constraint(scalar) {
          values("966.32715");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("338.76,340.16,341.57,344.57,350.68,359.41,371.03,385.31");
        }
        cell_fall(template_2) {
 values("362.13,363.54,364.96,367.97,374.59,385.69,400.97,422.09");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("409.55,410.96,412.37,415.37,421.46,430.21,441.86,456.1");
        }
        cell_fall(template_2) {
 values("453.05,454.46,455.88,458.89,465.5,476.62,491.93,513.04");
        }
      }
    }
    pin("m1_axis_tdata[107]") {
      direction : output;
      capacitance : 1.1319;
      rise_capacitance : 1.131895;
      rise_capacitance_range (1.131895, 1.131895);
      fall_capacitance : 1.131895;
      fall_capacitance_range (1.131895, 1.131895);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_597) {
 values("454.09,467.37,574.29,696.07",\
 "466.01,479.29,586.21,707.99",\
 "474.74,488.02,594.94,716.72",\
 "486.36,499.64,606.56,728.34",\
 "500.64,513.92,620.85,742.62");
        }
        rise_transition(template_598) {
 values("12.27,22.34,39.77,75.45,147.63,292.52,582.66");
        }
        cell_fall(template_597) {
 values("453.11,464.46,546.33,639.05",\
 "465.03,476.38,558.25,650.97",\
 "473.76,485.11,566.98,659.7",\
 "485.37,496.73,578.6,671.32",\
 "499.66,511.01,592.88,685.6");
        }
        fall_transition(template_598) {
 values("11.09,18.56,31.14,56.99,109.79,216.4,430.38");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_597) {
 values("474.92,488.25,595.16,716.94",\
 "486.82,500.15,607.07,728.84",\
 "495.56,508.89,615.8,737.58",\
 "507.17,520.5,627.41,749.19",\
 "521.42,534.75,641.66,763.44");
        }
        rise_transition(template_598) {
 values("12.53,22.53,39.88,75.51,147.66,292.53,582.68");
        }
        cell_fall(template_597) {
 values("473.51,484.86,566.71,659.41",\
 "485.41,496.76,578.61,671.31",\
 "494.15,505.5,587.35,680.05",\
 "505.76,517.1,598.96,691.65",\
 "520.01,531.35,613.21,705.9");
        }
        fall_transition(template_598) {
 values("11.17,18.62,31.19,57.02,109.8,216.42,430.43");
        }
      }
    }
    pin("m1_axis_tdata[120]") {
      direction : output;
      capacitance : 0.5849;
      rise_capacitance : 0.584922;
      rise_capacitance_range (0.584922, 0.584922);
      fall_capacitance : 0.584922;
      fall_capacitance_range (0.584922, 0.584922);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_556) {
 values("453.84,468.73,575.21,696.51",\
 "465.76,480.65,587.13,708.43",\
 "474.49,489.38,595.86,717.16",\
 "486.11,501,607.48,728.78",\
 "500.39,515.28,621.76,743.07");
        }
        rise_transition(template_557) {
 values("9.5,14.17,22.43,39.75,75.26,147.11,291.36,580.23");
        }
        cell_fall(template_558) {
 values("452.83,459.02,477.61,547.13,639.5",\
 "464.75,470.94,489.53,559.05,651.42",\
 "473.48,479.67,498.26,567.78,660.15",\
 "485.1,491.29,509.88,579.39,671.77",\
 "499.38,505.57,524.16,593.68,686.05");
        }
        fall_transition(template_559) {
 values("8.95,12.38,30.99,56.65,109.07,214.94,427.44");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_556) {
 values("474.43,489.37,595.85,717.15",\
 "486.33,501.27,607.75,729.05",\
 "495.07,510.01,616.49,737.79",\
 "506.68,521.62,628.1,749.39",\
 "520.93,535.87,642.35,763.64");
        }
        rise_transition(template_557) {
 values("9.79,14.4,22.61,39.85,75.31,147.13,291.36,580.23");
        }
        cell_fall(template_558) {
 values("472.84,479.04,497.63,567.13,659.48",\
 "484.74,490.94,509.53,579.03,671.38",\
 "493.48,499.68,518.27,587.77,680.12",\
 "505.09,511.29,529.87,599.37,691.73",\
 "519.34,525.54,544.12,613.62,705.98");
        }
        fall_transition(template_557) {
 values("9.21,12.6,18.68,31.15,56.77,109.16,215.04,427.56");
        }
      }
    }
    pin("m2_axis_tready") {
      direction : input;
      capacitance : 2.7526;
      rise_capacitance : 2.751357;
      rise_capacitance_range (2.490279, 2.751357);
      fall_capacitance : 2.752577;
      fall_capacitance_range (2.471480, 2.752577);
      max_transition : 318.65350;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_24) {
 values("260.07,258.97,257.89,255.95,253.25,249.84,246.08,242.94",\
 "261.55,260.44,259.36,257.42,254.72,251.31,247.56,244.42",\
 "263.03,261.93,260.85,258.9,256.21,252.8,249.04,245.9",\
 "266.18,265.08,264,262.05,259.36,255.94,252.19,249.05",\
 "272.57,271.47,270.39,268.44,265.75,262.33,258.58,255.44",\
 "281.75,280.64,279.56,277.62,274.92,271.51,267.75,264.62",\
 "293.93,292.83,291.75,289.81,287.11,283.7,279.94,276.8",\
 "308.9,307.79,306.71,304.77,302.07,298.66,294.9,291.77");
        }
        fall_constraint(template_24) {
 values("258.47,257.31,256.11,253.57,249.3,242.8,232.78,217.79",\
 "259.94,258.78,257.59,255.04,250.77,244.27,234.26,219.27",\
 "261.42,260.26,259.07,256.53,252.26,245.75,235.74,220.75",\
 "264.57,263.41,262.22,259.67,255.41,248.9,238.89,223.9",\
 "270.96,269.8,268.61,266.06,261.8,255.29,245.28,230.29",\
 "280.14,278.98,277.79,275.24,270.97,264.47,254.46,239.46",\
 "292.33,291.17,289.97,287.43,283.16,276.66,266.64,251.65",\
 "307.29,306.13,304.94,302.39,298.12,291.62,281.61,266.61");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_24) {
 values("31.77,32.99,34.18,36.34,39.38,43.24,47.6,51.43",\
 "30.44,31.66,32.85,35.01,38.05,41.91,46.27,50.1",\
 "29.1,30.32,31.51,33.67,36.71,40.57,44.93,48.76",\
 "26.25,27.47,28.66,30.82,33.86,37.72,42.08,45.91",\
 "20.45,21.66,22.86,25.01,28.05,31.91,36.27,40.11",\
 "12.16,13.37,14.56,16.72,19.76,23.62,27.98,31.81",\
 "1.12,2.33,3.53,5.68,8.72,12.58,16.94,20.78",\
 "-12.45,-11.23,-10.04,-7.88,-4.85,-0.99,3.37,7.21");
        }
        fall_constraint(template_24) {
 values("30.57,31.85,33.17,35.97,40.67,47.83,58.83,75.41",\
 "29.24,30.52,31.84,34.64,39.34,46.5,57.5,74.08",\
 "27.9,29.18,30.5,33.3,38,45.16,56.16,72.74",\
 "25.05,26.33,27.65,30.45,35.15,42.31,53.31,69.89",\
 "19.24,20.52,21.85,24.65,29.34,36.5,47.51,64.09",\
 "10.95,12.23,13.55,16.36,21.05,28.21,39.22,55.8",\
 "-0.09,1.19,2.52,5.32,10.01,17.17,28.18,44.76",\
 "-13.65,-12.37,-11.05,-8.25,-3.56,3.6,14.61,31.19");
        }
      }
    }
    pin("m3_axis_tdata[17]") {
      direction : output;
      capacitance : 1.7642;
      rise_capacitance : 1.764212;
      rise_capacitance_range (1.764212, 1.764212);
      fall_capacitance : 1.764212;
      fall_capacitance_range (1.764212, 1.764212);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1750) {
 values("601.9,614.19,722.83,846.79",\
 "613.82,626.11,734.75,858.71",\
 "622.55,634.84,743.48,867.44",\
 "634.17,646.46,755.1,879.06",\
 "648.45,660.74,769.38,893.34");
        }
        rise_transition(template_1751) {
 values("19.81,25.74,42.58,78.1,151.47,299.32,596.04");
        }
        cell_fall(template_1752) {
 values("604.06,614.86,651.36,698.32,792.23",\
 "615.98,626.78,663.28,710.24,804.15",\
 "624.71,635.51,672.01,718.97,812.88",\
 "636.33,647.13,683.63,730.59,824.5",\
 "650.61,661.41,697.91,744.87,838.78");
        }
        fall_transition(template_1751) {
 values("18.13,22.59,34.78,60.63,114.59,224.3,445.51");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1750) {
 values("619.23,631.53,740.18,864.14",\
 "631.13,643.43,752.08,876.04",\
 "639.87,652.17,760.82,884.78",\
 "651.47,663.78,772.42,896.39",\
 "665.72,678.03,786.67,910.64");
        }
        rise_transition(template_1751) {
 values("19.9,25.83,42.65,78.15,151.51,299.33,596.04");
        }
        cell_fall(template_1752) {
 values("622.19,633.01,669.53,716.5,810.41",\
 "634.09,644.91,681.43,728.4,822.31",\
 "642.83,653.65,690.17,737.14,831.05",\
 "654.43,665.26,701.78,748.75,842.66",\
 "668.68,679.51,716.03,763,856.91");
        }
        fall_transition(template_1751) {
 values("18.25,22.7,34.88,60.72,114.66,224.33,445.52");
        }
      }
    }
    pin("m3_axis_tready") {
      direction : input;
      capacitance : 5.7317;
      rise_capacitance : 5.730477;
      rise_capacitance_range (5.469399, 5.730477);
      fall_capacitance : 5.731697;
      fall_capacitance_range (5.450600, 5.731697);
      max_transition : 315.24637;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_33) {
 values("294.12,293.02,291.99,290.23,287.66,284.3,280.49,277.15",\
 "295.6,294.49,293.46,291.7,289.13,285.77,281.96,278.63",\
 "297.08,295.97,294.94,293.18,290.62,287.26,283.44,280.11",\
 "300.23,299.12,298.09,296.33,293.77,290.41,286.59,283.26",\
 "306.62,305.51,304.48,302.72,300.16,296.8,292.98,289.65",\
 "315.79,314.69,313.66,311.9,309.33,305.97,302.16,298.83",\
 "327.98,326.88,325.85,324.09,321.52,318.16,314.35,311.01",\
 "342.94,341.84,340.81,339.05,336.48,333.12,329.31,325.98");
        }
        fall_constraint(template_33) {
 values("293.66,292.5,291.22,288.82,284.79,278.61,269,254.7",\
 "295.13,293.97,292.69,290.29,286.27,280.08,270.48,256.17",\
 "296.62,295.45,294.18,291.78,287.75,281.57,271.96,257.66",\
 "299.76,298.6,297.32,294.93,290.9,284.72,275.11,260.81",\
 "306.15,304.99,303.71,301.32,297.29,291.11,281.5,267.2",\
 "315.33,314.17,312.89,310.49,306.47,300.28,290.67,276.37",\
 "327.52,326.36,325.08,322.68,318.65,312.47,302.86,288.56",\
 "342.48,341.32,340.04,337.64,333.62,327.43,317.82,303.52");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_33) {
 values("-35.61,-34.39,-33.25,-31.33,-28.49,-24.77,-20.51,-16.73",\
 "-36.94,-35.72,-34.59,-32.66,-29.82,-26.1,-21.84,-18.06",\
 "-38.28,-37.06,-35.93,-34,-31.16,-27.44,-23.18,-19.4",\
 "-41.13,-39.91,-38.77,-36.85,-34.01,-30.29,-26.03,-22.25",\
 "-46.93,-45.71,-44.58,-42.65,-39.82,-36.09,-31.83,-28.05",\
 "-55.23,-54.01,-52.87,-50.95,-48.11,-44.38,-40.12,-36.34",\
 "-66.27,-65.04,-63.91,-61.99,-59.15,-55.42,-51.16,-47.38",\
 "-79.83,-78.61,-77.48,-75.55,-72.72,-68.99,-64.73,-60.95");
        }
        fall_constraint(template_33) {
 values("-36.97,-35.69,-34.27,-31.65,-27.23,-20.36,-9.67,6.25",\
 "-38.3,-37.02,-35.6,-32.99,-28.57,-21.69,-11,4.92",\
 "-39.64,-38.36,-36.94,-34.33,-29.91,-23.03,-12.34,3.58",\
 "-42.49,-41.21,-39.79,-37.18,-32.75,-25.88,-15.19,0.73",\
 "-48.3,-47.02,-45.59,-42.98,-38.56,-31.69,-21,-5.07",\
 "-56.59,-55.31,-53.89,-51.27,-46.85,-39.98,-29.29,-13.36",\
 "-67.63,-66.35,-64.93,-62.31,-57.89,-51.02,-40.33,-24.4",\
 "-81.2,-79.91,-78.49,-75.88,-71.46,-64.59,-53.9,-37.97");
        }
      }
    }
    pin("pclk") {
      direction : input;
      clock : true;
      capacitance : 7.6303;
      rise_capacitance : 7.630285;
      rise_capacitance_range (7.337769, 7.630285);
      fall_capacitance : 7.629385;
      fall_capacitance_range (7.327345, 7.629385);
      max_transition : 312.37259;
      timing() {
        related_pin : "pclk";
        timing_type : min_pulse_width;
        rise_constraint(template_37) {
 values("72.61,72.76,72.92,73.07,72.86,71.5,69.17,64.36");
        }
        fall_constraint(template_37) {
 values("94.15,94.3,94.45,94.95,96.26,99.43,104.36,112.49");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("334.68164");
        }
        fall_constraint(scalar) {
          values("334.68164");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_38) {
 values("124.37,125.81,127.31,130.37,135.89,144.08,155.27,169");
        }
        cell_fall(template_38) {
 values("135.04,136.48,137.98,141.2,147.46,157.93,172.75,192.93");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_38) {
 values("134.2,135.65,137.15,140.21,145.68,153.86,165.04,178.72");
        }
        cell_fall(template_38) {
 values("147.75,149.2,150.7,153.94,160.18,170.62,185.43,205.59");
        }
      }
    }
    pin("penable") {
      direction : input;
      capacitance : 6.4780;
      rise_capacitance : 6.477365;
      rise_capacitance_range (6.198881, 6.477365);
      fall_capacitance : 6.478034;
      fall_capacitance_range (6.183761, 6.478034);
      max_transition : 309.99091;
      timing() {
        related_pin : "pclk";
        timing_type : hold_rising;
        rise_constraint(template_39) {
 values("63.25,61.93,60.64,58.51,54.98,49.88,42.86,34.14",\
 "64.77,63.46,62.17,60.04,56.51,51.4,44.38,35.67",\
 "66.34,65.03,63.74,61.61,58.08,52.97,45.96,37.24",\
 "69.55,68.24,66.95,64.82,61.29,56.19,49.17,40.45",\
 "75.3,73.99,72.7,70.57,67.04,61.93,54.92,46.2",\
 "83.88,82.57,81.28,79.15,75.62,70.51,63.5,54.78",\
 "95.63,94.31,93.02,90.89,87.36,82.26,75.24,66.52",\
 "110,108.68,107.39,105.26,101.73,96.63,89.61,80.89");
        }
        fall_constraint(template_39) {
 values("86.85,85.41,83.95,81.3,76.77,69.86,59.66,45.21",\
 "88.38,86.93,85.47,82.82,78.29,71.38,61.18,46.74",\
 "89.95,88.51,87.04,84.4,79.86,72.96,62.76,48.31",\
 "93.16,91.72,90.25,87.61,83.07,76.17,65.97,51.52",\
 "98.91,97.46,96,93.35,88.82,81.91,71.72,57.27",\
 "107.49,106.04,104.58,101.93,97.4,90.49,80.29,65.85",\
 "119.23,117.79,116.33,113.68,109.15,102.24,92.04,77.59",\
 "133.6,132.16,130.69,128.05,123.51,116.61,106.41,91.96");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : setup_rising;
        rise_constraint(template_39) {
 values("63.89,65.32,66.74,69.04,72.86,78.42,86.06,95.54",\
 "62.53,63.95,65.37,67.67,71.49,77.05,84.69,94.17",\
 "61.1,62.53,63.95,66.25,70.07,75.62,83.27,92.75",\
 "58.2,59.62,61.05,63.35,67.16,72.72,80.36,89.84",\
 "52.95,54.38,55.8,58.1,61.92,67.48,75.12,84.6",\
 "45.17,46.59,48.02,50.32,54.14,59.69,67.34,76.81",\
 "34.54,35.96,37.39,39.69,43.51,49.06,56.71,66.18",\
 "21.5,22.92,24.34,26.64,30.46,36.02,43.66,53.14");
        }
        fall_constraint(template_39) {
 values("56.83,58.45,60.06,63.02,68.09,75.95,87.59,104.3",\
 "55.46,57.08,58.69,61.65,66.72,74.58,86.22,102.93",\
 "54.04,55.65,57.27,60.23,65.3,73.16,84.8,101.51",\
 "51.14,52.75,54.37,57.33,62.4,70.26,81.9,98.61",\
 "45.89,47.51,49.12,52.08,57.15,65.01,76.65,93.36",\
 "38.11,39.72,41.34,44.3,49.37,57.23,68.87,85.58",\
 "27.48,29.09,30.71,33.67,38.74,46.6,58.24,74.95",\
 "14.44,16.05,17.67,20.63,25.7,33.56,45.2,61.91");
        }
      }
    }
    pin("prdata[17]") {
      direction : output;
      capacitance : 0.2998;
      rise_capacitance : 0.299801;
      rise_capacitance_range (0.299801, 0.299801);
      fall_capacitance : 0.299801;
      fall_capacitance_range (0.299801, 0.299801);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "pclk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1948) {
 values("212.07,219.84,243.04,333.59,454.11",\
 "218.06,225.83,249.03,339.59,460.11",\
 "223.58,231.35,254.55,345.11,465.63",\
 "231.78,239.55,262.75,353.3,473.82",\
 "242.97,250.74,273.94,364.49,485.02",\
 "256.7,264.47,287.67,378.23,498.75");
        }
        rise_transition(template_1949) {
 values("7.72,13.89,22.21,39.46,74.78,146.18,289.48,576.41");
        }
        cell_fall(template_1950) {
 values("212.38,219.29,225.83,237.78,306.88,398.74",\
 "218.38,225.29,231.83,243.77,312.88,404.73",\
 "223.9,230.81,237.35,249.29,318.4,410.25",\
 "232.09,239,245.54,257.49,326.59,418.45",\
 "243.29,250.19,256.74,268.68,337.78,429.64",\
 "257.02,263.93,270.47,282.41,351.52,443.37");
        }
        fall_transition(template_1951) {
 values("7.87,12.32,30.76,56.16,108.06,212.86,423.21");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : rising_edge;
        cell_rise(template_1948) {
 values("222.22,229.98,253.15,343.7,464.23",\
 "228.23,235.99,259.15,349.71,470.24",\
 "233.71,241.46,264.63,355.18,475.71",\
 "241.88,249.63,272.8,363.36,483.88",\
 "253.06,260.82,283.99,374.54,495.07",\
 "266.74,274.5,297.67,388.22,508.75");
        }
        rise_transition(template_1949) {
 values("7.77,13.93,22.22,39.48,74.79,146.19,289.49,576.42");
        }
        cell_fall(template_1950) {
 values("222,228.91,235.44,247.38,316.49,408.33",\
 "228.01,234.92,241.45,253.39,322.49,414.34",\
 "233.49,240.39,246.93,258.87,327.97,419.81",\
 "241.66,248.56,255.1,267.04,336.14,427.98",\
 "252.84,259.75,266.28,278.22,347.33,439.17",\
 "266.53,273.43,279.97,291.91,361.01,452.85");
        }
        fall_transition(template_1951) {
 values("7.96,12.4,30.83,56.23,108.12,212.94,423.29");
        }
      }
    }
    pin("pready") {
      direction : output;
      ways_through : "1 136.64865";
      capacitance : 0.6212;
      rise_capacitance : 0.621205;
      rise_capacitance_range (0.621205, 0.621205);
      fall_capacitance : 0.621205;
      fall_capacitance_range (0.621205, 0.621205);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "pclk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_40) {
 values("291.47,298.69,322.23,413.32,535.08",\
 "302.98,310.2,333.75,424.83,546.6",\
 "311.18,318.39,341.94,433.03,554.79",\
 "322.37,329.58,353.13,444.22,565.98",\
 "336.1,343.32,366.86,457.95,579.71");
        }
        rise_transition(template_41) {
 values("12.41,16.55,24.43,41.22,76.17,147.94,292.84,582.92");
        }
        cell_fall(template_42) {
 values("273.08,279.51,286.25,298.41,368.02,460.67",\
 "284.59,291.02,297.76,309.93,379.53,472.19",\
 "292.79,299.22,305.96,318.12,387.73,480.38",\
 "303.98,310.41,317.15,329.31,398.92,491.57",\
 "317.71,324.14,330.88,343.04,412.65,505.3");
        }
        fall_transition(template_41) {
 values("11.57,14.59,20.43,32.55,57.87,110.28,216.72,430.6");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : rising_edge;
        cell_rise(template_40) {
 values("308.75,315.98,339.53,430.59,552.36",\
 "320.23,327.46,351.01,442.08,563.84",\
 "328.4,335.63,359.18,450.25,572.01",\
 "339.58,346.82,370.37,461.43,583.19",\
 "353.27,360.5,384.05,475.11,596.87");
        }
        rise_transition(template_41) {
 values("12.52,16.65,24.52,41.28,76.2,147.95,292.85,582.93");
        }
        cell_fall(template_42) {
 values("290.96,297.41,304.17,316.34,385.95,478.6",\
 "302.44,308.89,315.65,327.83,397.43,490.08",\
 "310.61,317.06,323.82,336,405.6,498.25",\
 "321.8,328.24,335,347.18,416.78,509.43",\
 "335.48,341.93,348.69,360.86,430.46,523.11");
        }
        fall_transition(template_41) {
 values("11.69,14.7,20.54,32.64,57.93,110.32,216.73,430.6");
        }
      }
    }
    pin("psel") {
      direction : input;
      capacitance : 8.8142;
      rise_capacitance : 8.814239;
      rise_capacitance_range (8.615067, 8.814239);
      fall_capacitance : 8.813321;
      fall_capacitance_range (8.608310, 8.813321);
      max_transition : 311.57886;
      timing() {
        related_pin : "pclk";
        timing_type : hold_rising;
        rise_constraint(template_46) {
 values("36.84,35.47,34.06,31.31,26.37,18.68,8.31,-5.05",\
 "38.36,36.99,35.59,32.83,27.89,20.21,9.84,-3.52",\
 "39.94,38.57,37.16,34.41,29.47,21.78,11.41,-1.95",\
 "43.15,41.78,40.37,37.62,32.68,24.99,14.62,1.26",\
 "48.9,47.53,46.12,43.37,38.43,30.74,20.37,7.01",\
 "57.48,56.11,54.7,51.95,47.01,39.32,28.95,15.59",\
 "69.22,67.85,66.44,63.69,58.75,51.06,40.69,27.33",\
 "83.59,82.22,80.81,78.06,73.12,65.43,55.06,41.7");
        }
        fall_constraint(template_46) {
 values("50.58,49.2,47.79,44.81,39.08,29.27,15.13,-4.41",\
 "52.11,50.72,49.32,46.33,40.61,30.8,16.65,-2.89",\
 "53.68,52.3,50.89,47.91,42.18,32.37,18.23,-1.31",\
 "56.89,55.51,54.1,51.12,45.39,35.58,21.44,1.9",\
 "62.64,61.26,59.85,56.87,51.14,41.33,27.19,7.65",\
 "71.22,69.84,68.43,65.45,59.72,49.91,35.77,16.23",\
 "82.96,81.58,80.18,77.19,71.46,61.65,47.51,27.97",\
 "97.33,95.95,94.54,91.56,85.83,76.02,61.88,42.34");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : setup_rising;
        rise_constraint(template_46) {
 values("122.12,123.65,125.2,128.24,133.69,142.21,153.76,168.75",\
 "120.75,122.28,123.83,126.87,132.32,140.84,152.39,167.38",\
 "119.33,120.85,122.41,125.45,130.9,139.42,150.97,165.95",\
 "116.43,117.95,119.5,122.55,128,136.52,148.07,163.05",\
 "111.18,112.71,114.26,117.3,122.75,131.27,142.82,157.81",\
 "103.4,104.92,106.48,109.52,114.97,123.49,135.04,150.02",\
 "92.77,94.29,95.85,98.89,104.34,112.86,124.41,139.4",\
 "79.73,81.25,82.81,85.85,91.3,99.82,111.37,126.36");
        }
        fall_constraint(template_46) {
 values("93.52,95.06,96.61,99.91,106.17,116.8,132.08,153.23",\
 "92.16,93.69,95.24,98.54,104.8,115.43,130.71,151.86",\
 "90.73,92.27,93.82,97.12,103.37,114,129.29,150.44",\
 "87.83,89.36,90.92,94.22,100.47,111.1,126.39,147.54",\
 "82.58,84.12,85.67,88.97,95.23,105.86,121.14,142.29",\
 "74.8,76.34,77.89,81.19,87.44,98.07,113.36,134.51",\
 "64.17,65.71,67.26,70.56,76.81,87.44,102.73,123.88",\
 "51.13,52.66,54.22,57.52,63.77,74.4,89.69,110.84");
        }
      }
    }
    pin("s0_axis_tvalid") {
      direction : input;
      capacitance : 3.9452;
      rise_capacitance : 3.945031;
      rise_capacitance_range (3.813584, 3.945031);
      fall_capacitance : 3.945153;
      fall_capacitance_range (3.805503, 3.945153);
      max_transition : 317.03226;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_59) {
 values("241.76,240.32,238.96,236.48,232.26,226.74,219.32,210.18",\
 "243.23,241.79,240.43,237.96,233.73,228.21,220.79,211.65",\
 "244.72,243.27,241.92,239.44,235.22,229.69,222.27,213.14",\
 "247.86,246.42,245.06,242.59,238.37,232.84,225.42,216.28",\
 "254.26,252.82,251.47,248.99,244.77,239.24,231.82,222.68",\
 "263.44,262,260.65,258.17,253.95,248.42,241,231.86",\
 "275.67,274.23,272.88,270.4,266.18,260.65,253.23,244.09",\
 "290.63,289.18,287.83,285.35,281.13,275.61,268.18,259.05");
        }
        fall_constraint(template_59) {
 values("288.21,286.91,285.52,282.68,277.49,269.76,258.81,242.99",\
 "289.68,288.38,287,284.15,278.96,271.23,260.28,244.46",\
 "291.17,289.87,288.48,285.64,280.45,272.72,261.76,245.95",\
 "294.32,293.01,291.63,288.78,283.6,275.86,264.91,249.1",\
 "300.72,299.41,298.03,295.19,290,282.26,271.31,255.5",\
 "309.9,308.59,307.21,304.37,299.18,291.45,280.49,264.68",\
 "322.13,320.83,319.44,316.6,311.41,303.68,292.72,276.91",\
 "337.08,335.78,334.4,331.55,326.36,318.63,307.68,291.86");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_59) {
 values("-37.28,-35.68,-34.19,-31.47,-26.81,-20.7,-12.48,-2.33",\
 "-38.61,-37.02,-35.52,-32.8,-28.14,-22.03,-13.81,-3.66",\
 "-39.95,-38.36,-36.86,-34.14,-29.48,-23.37,-15.15,-5",\
 "-42.8,-41.21,-39.71,-36.99,-32.33,-26.22,-18,-7.85",\
 "-48.61,-47.02,-45.53,-42.8,-38.14,-32.03,-23.81,-13.66",\
 "-56.9,-55.3,-53.81,-51.09,-46.43,-40.32,-32.1,-21.95",\
 "-67.93,-66.33,-64.84,-62.12,-57.46,-51.35,-43.13,-32.98",\
 "-81.54,-79.94,-78.45,-75.72,-71.06,-64.95,-56.73,-46.58");
        }
        fall_constraint(template_59) {
 values("-68.32,-66.88,-65.34,-62.2,-56.47,-47.9,-35.75,-18.24",\
 "-69.65,-68.21,-66.67,-63.53,-57.81,-49.24,-37.09,-19.57",\
 "-70.99,-69.55,-68.01,-64.87,-59.15,-50.58,-38.43,-20.91",\
 "-73.84,-72.4,-70.86,-67.72,-62,-53.43,-41.28,-23.76",\
 "-79.65,-78.21,-76.67,-73.53,-67.81,-59.24,-47.09,-29.57",\
 "-87.94,-86.5,-84.96,-81.82,-76.09,-67.52,-55.37,-37.86",\
 "-98.97,-97.53,-95.99,-92.85,-87.12,-78.55,-66.4,-48.89",\
 "-112.57,-111.13,-109.59,-106.45,-100.73,-92.16,-80.01,-62.49");
        }
      }
    }
    pin("s1_axis_tdata[48]") {
      direction : input;
      capacitance : 1.8898;
      rise_capacitance : 1.889818;
      rise_capacitance_range (1.753454, 1.889818);
      fall_capacitance : 1.888774;
      fall_capacitance_range (1.745590, 1.888774);
      max_transition : 319.15149;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_2248) {
 values("315.39,314.06,312.72,309.94,304.17,295.77,285.03,271.2",\
 "316.86,315.53,314.2,311.41,305.64,297.24,286.5,272.67",\
 "318.34,317.02,315.68,312.89,307.12,298.73,287.98,274.15",\
 "321.49,320.16,318.83,316.04,310.27,301.88,291.13,277.3",\
 "327.89,326.57,325.23,322.44,316.67,308.28,297.53,283.7",\
 "337.07,335.75,334.41,331.62,325.85,317.46,306.71,292.88",\
 "349.3,347.98,346.64,343.85,338.08,329.69,318.94,305.11",\
 "364.26,362.93,361.6,358.81,353.04,344.64,333.9,320.07");
        }
        fall_constraint(template_2248) {
 values("327.65,326.4,325.13,322.29,316.11,305.64,291.47,271.05",\
 "329.12,327.87,326.6,323.77,317.58,307.12,292.94,272.52",\
 "330.61,329.36,328.09,325.25,319.07,308.6,294.42,274",\
 "333.75,332.5,331.23,328.4,322.22,311.75,297.57,277.15",\
 "340.15,338.91,337.63,334.8,328.62,318.15,303.97,283.55",\
 "349.33,348.09,346.81,343.98,337.8,327.33,313.15,292.73",\
 "361.57,360.32,359.04,356.21,350.03,339.56,325.38,304.96",\
 "376.52,375.27,374,371.17,364.98,354.52,340.34,319.92");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_2248) {
 values("-201.01,-199.54,-198.06,-194.98,-188.62,-179.34,-167.46,-152.15",\
 "-202.34,-200.87,-199.39,-196.31,-189.95,-180.67,-168.79,-153.48",\
 "-203.68,-202.21,-200.74,-197.65,-191.29,-182.01,-170.13,-154.82",\
 "-206.53,-205.06,-203.58,-200.5,-194.14,-184.86,-172.98,-157.67",\
 "-212.34,-210.87,-209.4,-206.31,-199.95,-190.67,-178.79,-163.48",\
 "-220.63,-219.16,-217.68,-214.6,-208.24,-198.96,-187.08,-171.77",\
 "-231.66,-230.19,-228.71,-225.63,-219.27,-209.99,-198.11,-182.8",\
 "-245.26,-243.8,-242.32,-239.24,-232.87,-223.6,-211.71,-196.41");
        }
        fall_constraint(template_2248) {
 values("-205.6,-204.22,-202.81,-199.67,-192.85,-181.28,-165.6,-143.01",\
 "-206.93,-205.55,-204.14,-201.01,-194.18,-182.61,-166.93,-144.34",\
 "-208.27,-206.89,-205.48,-202.35,-195.52,-183.95,-168.27,-145.68",\
 "-211.12,-209.74,-208.33,-205.2,-198.37,-186.8,-171.12,-148.53",\
 "-216.93,-215.55,-214.14,-211.01,-204.18,-192.61,-176.93,-154.34",\
 "-225.22,-223.84,-222.43,-219.29,-212.47,-200.9,-185.22,-162.63",\
 "-236.25,-234.87,-233.46,-230.33,-223.5,-211.93,-196.25,-173.66",\
 "-249.85,-248.47,-247.07,-243.93,-237.1,-225.54,-209.85,-187.27");
        }
      }
    }
    pin("s1_axis_tready") {
      direction : output;
      ways_through : "1 211.98230";
      capacitance : 1.2545;
      rise_capacitance : 1.254487;
      rise_capacitance_range (1.254487, 1.254487);
      fall_capacitance : 1.254487;
      fall_capacitance_range (1.254487, 1.254487);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_61) {
 values("515.37,528.52,636.34,759.14",\
 "527.3,540.44,648.27,771.07",\
 "536.02,549.17,656.99,779.79",\
 "547.63,560.78,668.6,791.4",\
 "561.95,575.1,682.92,805.72");
        }
        rise_transition(template_62) {
 values("13.55,22.87,40.3,76.24,149.08,295.4,588.47");
        }
        cell_fall(template_61) {
 values("498.55,509.72,592.19,685.57",\
 "510.48,521.64,604.11,697.5",\
 "519.21,530.37,612.84,706.23",\
 "530.82,541.98,624.45,717.84",\
 "545.14,556.3,638.77,732.16");
        }
        fall_transition(template_62) {
 values("11.97,18.93,31.66,57.88,111.45,219.74,437.09");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_61) {
 values("545.52,558.69,666.51,789.31",\
 "557.43,570.6,678.42,801.22",\
 "566.17,579.34,687.16,809.96",\
 "577.82,590.99,698.81,821.61",\
 "592.06,605.23,713.05,835.85");
        }
        rise_transition(template_62) {
 values("13.66,22.95,40.35,76.26,149.1,295.41,588.47");
        }
        cell_fall(template_61) {
 values("529.3,540.47,622.93,716.31",\
 "541.21,552.38,634.84,728.22",\
 "549.95,561.12,643.58,736.96",\
 "561.6,572.77,655.23,748.61",\
 "575.84,587.01,669.47,762.85");
        }
        fall_transition(template_62) {
 values("12.1,19.03,31.73,57.92,111.47,219.75,437.1");
        }
      }
    }
    pin("s2_axis_tready") {
      direction : output;
      ways_through : "1 236.81717";
      capacitance : 1.4776;
      rise_capacitance : 1.477558;
      rise_capacitance_range (1.477558, 1.477558);
      fall_capacitance : 1.477558;
      fall_capacitance_range (1.477558, 1.477558);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_67) {
 values("531.94,544.84,653.46,777.4",\
 "543.87,556.77,665.39,789.33",\
 "552.6,565.49,674.11,798.05",\
 "564.21,577.1,685.72,809.66",\
 "578.53,591.42,700.04,823.98");
        }
        rise_transition(template_68) {
 values("16.38,24.22,41.48,77.4,150.89,299.11,595.9");
        }
        cell_fall(template_69) {
 values("513.06,524.05,560.18,607.1,701.04",\
 "524.99,535.98,572.11,619.03,712.97",\
 "533.71,544.7,580.83,627.76,721.7",\
 "545.32,556.31,592.44,639.37,733.31",\
 "559.64,570.63,606.76,653.69,747.63");
        }
        fall_transition(template_68) {
 values("14.42,20.24,32.88,59.29,113.67,223.9,445.36");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_67) {
 values("602.76,615.66,724.27,848.21",\
 "614.67,627.57,736.18,860.12",\
 "623.41,636.32,744.92,868.86",\
 "635.06,647.96,756.57,880.51",\
 "649.3,662.2,770.81,894.75");
        }
        rise_transition(template_68) {
 values("16.46,24.29,41.53,77.42,150.9,299.12,595.9");
        }
        cell_fall(template_67) {
 values("588.55,599.57,682.63,776.57",\
 "600.46,611.48,694.54,788.48",\
 "609.21,620.22,703.28,797.22",\
 "620.85,631.87,714.93,808.87",\
 "635.1,646.11,729.17,823.11");
        }
        fall_transition(template_68) {
 values("14.51,20.33,32.96,59.33,113.7,223.91,445.36");
        }
      }
    }
  }
}
