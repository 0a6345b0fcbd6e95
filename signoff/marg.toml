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
from = ["u_sequencer.u_core_reset.u_sync.q", "u_sequencer.u_apb_reset.u_sync.q"]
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
from = ["u_sequencer.u_reg_xfer.xfer_hold_*", "u_sequencer.u_reg_xfer.response_*"]
reason = "held address, write flag and write data are taken by the core under the synchronized request; held read data and error bit are taken into PRDATA and PSLVERR under the synchronized acknowledge"

# Every writable field lies in bits 1 and 0 (IRQ_STATUS, IRQ_ENABLE) or in
# bit 0 (the core registers' START and clear bits), so the rest of PWDATA
# is never read.
[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register map has no writable field above bit 1"
