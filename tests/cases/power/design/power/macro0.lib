library(test_ram_4x2) {
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1uA";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1,pf);
    nom_voltage : 0.7;

    cell(test_ram_4x2) {
        area : 10.0;
        pin(clk) {
            direction : input;
            capacitance : 0.025;
            clock : true;
            internal_power() {
                rise_power(scalar) {
                    values ("1.0")
                }
                fall_power(scalar) {
                    values ("1.0")
                }
            }
        }
        pin(ce_in) {
            direction : input;
            capacitance : 0.005;
            internal_power() {
                rise_power(scalar) {
                    values ("0.01")
                }
                fall_power(scalar) {
                    values ("0.01")
                }
            }
        }
        bus(addr_in) {
            direction : input;
            capacitance : 0.005;
            internal_power() {
                rise_power(scalar) {
                    values ("0.01")
                }
                fall_power(scalar) {
                    values ("0.01")
                }
            }
        }
        bus(rd_out) {
            direction : output;
            max_capacitance : 0.5;
        }
        cell_leakage_power : 100.0;
    }
}
