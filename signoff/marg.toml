include = ["signoff/marg.limits.toml", "signoff/marg_sources.toml"]
design = "design.json"
# 76,000 cells and eight macros: every tool gets twice its time-out
patience = 2

# the flow's result folder; signoff run ... -D results=OTHER for a trial
[vars]
results = "build/flow/results/asap7/marg/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# Power is read over the update passes alone, where all lanes issue every
# cycle; the bench prints the window's ends.
[power]
from_ns = "update_start_ns"
to_ns = "update_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chained after global placement"

# The specification's port entries in func mode name no clock or reset of
# the core; these get the same driver as every other input.
[[timing.port]]
name = ["core_clk", "core_rst_n"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# clock-domain crossings, in the main mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized by two flip-flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.u_core_reset.u_sync.sync_out", "u_sequencer.u_apb_reset.u_sync.sync_out"]
reason = "each domain's synchronized reset, seen by the other domain through u_sync_core_rst and u_sync_apb_rst"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.u_reg_xfer.req", "u_sequencer.u_reg_xfer.ack"]
reason = "four-phase request and acknowledge of the register bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.u_event_xfer.req", "u_sequencer.u_event_xfer.ack"]
reason = "four-phase handshakes of the job-done and BIST-done events"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.u_reg_xfer.xfer_hold_*"]
reason = "held address, write flag and write data are taken by the core under the synchronized request; held read data and error bit are taken into PRDATA and PSLVERR under the synchronized acknowledge"

# In scan shift every flip-flop, synchronizers included, shifts through its
# scan multiplexer, and the resets and handshakes are static.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n", "u_sequencer.u_core_reset.u_sync.sync_out", "u_sequencer.u_apb_reset.u_sync.sync_out", "u_sequencer.u_reg_xfer.req", "u_sequencer.u_reg_xfer.ack", "u_sequencer.u_event_xfer.req", "u_sequencer.u_event_xfer.ack", "u_sequencer.u_reg_xfer.xfer_hold_*"]
modes = ["shift"]
reason = "scan shift: the chains run through the synchronizers' scan multiplexers and no handshake moves"
