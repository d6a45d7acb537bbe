`verilator_config
// the shared package holds constants of other units
lint_off -rule UNUSEDPARAM -file "*/rcal_pkg.sv"
