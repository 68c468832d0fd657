`verilator_config
// The shared package holds constants for both levels
lint_off -rule UNUSEDPARAM -file "*rtl/bru_pkg.sv"
// The modular adder and subtractor keep their sign bits whole
lint_off -rule UNUSEDSIGNAL -file "*rtl/lib/bru_mod_*.sv"
