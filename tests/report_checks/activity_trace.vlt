`verilator_config

// Only the netlists and the macro models are traced. Tracing the bench around the top's netlist
// stops Verilator 5.046 with an internal error in its localize pass.
tracing_off -file "*tb/*"
