`verilator_config
// shared constants that these units do not use
lint_off -rule UNUSEDPARAM -file "*/marg_pkg.sv"
// the triangle counter's pad output is left open
lint_off -rule PINCONNECTEMPTY -file "*/marg_update.sv"
// the held lane results feed the write-back only in the two-lane build
lint_off -rule UNUSEDSIGNAL -file "*/marg_update.sv" -match "*'held'*"
// the FMA is linted with its own unit
lint_off -file "*/marg_fma*.sv"
