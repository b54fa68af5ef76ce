`verilator_config
// Bench code only, so the RTL keeps the default lint
// The benches drive their inputs with <= inside initial blocks, and five lines
// of checking code widen or narrow a value in the way that is intended there.
lint_off -rule INITIALDLY -file "tb/unit/*_tb.sv"
lint_off -rule WIDTH -file "tb/unit/*_tb.sv"
