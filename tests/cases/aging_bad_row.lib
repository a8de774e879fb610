library (aging_bad_row) {
    delay_model : "table_lookup";
    time_unit : "1ns";
    capacitive_load_unit (1, "pf");
    lu_table_template (delay_2x2) {
        variable_1 : input_net_transition;
        variable_2 : total_output_net_capacitance;
        index_1 ("0.05, 0.5");
        index_2 ("0.001, 0.05");
    }
    cell (inverter_a) {
        area : 3.75;
        pin (A) {
            direction : input;
            capacitance : 0.0024;
        }
        pin (Y) {
            direction : output;
            function : "!A";
            timing () {
                related_pin : "A";
                timing_sense : negative_unate;
                cell_rise (delay_2x2) {
                    values ("0.061, 0.412", \
                            "0.118, 0.47O");
                }
                cell_fall (delay_2x2) {
                    values ("0.043, 0.288", \
                            "0.097, 0.351");
                }
            }
        }
    }
}
