`verilator_config
// The package's unused constants and the stand-ins' unused inputs are not findings of the pivot unit.
lint_off -rule UNUSEDPARAM -file "*/rtl/marg_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*lint_stubs.sv"
lint_off -rule UNUSEDPARAM -file "*lint_stubs.sv"
lint_off -rule DECLFILENAME -file "*lint_stubs.sv"
lint_off -rule MULTITOP -file "*lint_stubs.sv"
