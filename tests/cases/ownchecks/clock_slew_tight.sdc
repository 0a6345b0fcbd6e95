# Functional constraints with a 1 ps clock-path transition limit, which no clock tree meets
source constraints/func.sdc
set_max_transition 1 -clock_path [all_clocks]
