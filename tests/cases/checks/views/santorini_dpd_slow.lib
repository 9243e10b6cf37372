library (santorini_dpd_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 125;
  nom_voltage : 1.08;
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0.0186,0.1740");
    index_2("0.0010,0.0500");
  }
  cell ("santorini_dpd") {
    pin("adapt_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0246;
    }
    pin("coef_ready") {
      direction : input;
      capacitance : 0.0032;
    }
    pin("coef_valid") {
      direction : output;
      timing() {
        related_pin : "adapt_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("2.91951,3.19279",\
                 "2.97549,3.24878");
        }
        cell_fall(template_1) {
          values("2.99766,3.03001",\
                 "2.94596,3.08599");
        }
      }
    }
    pin("pkt_out_tvalid") {
      direction : output;
      timing() {
        related_pin : "adapt_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("3.17400,3.40000",\
                 "3.20000,3.45000");
        }
      }
    }
  }
}
