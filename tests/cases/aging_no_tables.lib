library (aging_no_tables) {
    delay_model : "table_lookup";
    time_unit : "1ns";
    cell (tie_low) {
        area : 3.75;
        pin (LO) {
            direction : output;
            function : "0";
        }
    }
}
