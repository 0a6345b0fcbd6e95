`verilator_config
// shared constants that these units do not use
lint_off -rule UNUSEDPARAM -file "*/marg_pkg.sv"
// the triangle counter's row, block and block_end outputs are left open
lint_off -rule PINCONNECTEMPTY -file "*/marg_stream_out.sv"
