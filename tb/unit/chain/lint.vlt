`verilator_config

// scan ports are stitched by the flow, after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/rcal_chain.sv" -match "*'scan_en'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rcal_chain.sv" -match "*'scan_in'*"

// the package also serves the top
lint_off -rule UNUSEDPARAM -file "*rtl/rcal_pkg.sv"
