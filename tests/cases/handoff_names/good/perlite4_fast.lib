library (perlite4_base_fast) {
  delay_model                    : table_lookup;
  time_unit                      : "1ps";
  capacitive_load_unit (1,fF);

  cell ("perlite4") {
    area : 32956.000 
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 11.4470;
    }
  }

}
