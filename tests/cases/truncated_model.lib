library (pbuf_ss) {
  delay_model                    : table_lookup;
  time_unit                      : "1ps";
  nom_process                    : 1.0;
  nom_temperature                : 100.0;
  nom_voltage                    : 0.63;

  cell ("pbuf") {
    pin("core_clk") {
      direction : input;
      clock : true;
    }
    pin("wr_valid") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
