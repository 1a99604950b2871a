`verilator_config

// The bench is traced too, because the top's netlist is placed from it.
