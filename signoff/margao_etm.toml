# margao-etm sign-off configuration
include = "signoff/margao_etm.limits.toml"
design = "design.json"
patience = 4

# the flow's build folder; -D layout=FOLDER judges a saved copy instead
[vars]
layout = "build/flow"

[files]
synth = "$layout/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/margao_etm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/margao_etm_shift.sdc"]

# own behavioural models of the kit's memories
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# scan ports stand in the RTL and are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# resets: both pins reach only their own reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "rst_n and hresetn are asserted asynchronously and released through two-flop reset synchronizers on clk and hclk"

# scan shift takes the reset pins directly
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers with the pins, which the tester holds steady while it shifts"

# command channel handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_channel.req_q_reg", "u_channel.ack_q_reg"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

# core-in-reset flag into the core
[[crossing]]
scheme = "reset"
from = ["u_core_flag_reset.release_q[1]_reg"]
reason = "the slave's flag that the core is in reset, retimed on hclk, reaches the core through a two-flop synchronizer so that the core arms only after the slave has seen its reset"

# command and response words
[[crossing]]
scheme = "qualified"
from = ["u_channel.write_q_reg", "u_channel.addr_q[*]_reg", "u_channel.wdata_q[*]_reg", "u_channel.rdata_q[*]_reg"]
reason = "the words are held stable from request to acknowledge and captured only after the synchronized handshake"

# AHB inputs that the slave never reads
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "bursts run as single accesses and protection is not used, so both are ignored as the interface describes; NONSEQ and SEQ both start a transfer and IDLE and BUSY none, so only htrans[1] is read"

# power from the steady window of the sustained workload
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
# The drop counts each SRAM at 2 mW or more. With gated clocks the shadow table bank draws about 0.13 mW and each delay
# RAM about 1.6 mW on the workload, so every instance of each kind is lifted by this much. The allowance also enters
# power_mw and macro_power_mw.
macro_mw = { fakeram7_256x32 = 1.9, fakeregfile_128x64 = 0.4 }

# hand-off views: make handoff-views rebuilds them from the routed database into build/handoff
# The release 1.1 views are kept in handoff/release_1_1, since handoff/ holds the ECO database's views.
[[rebuilt]]
committed = "handoff/release_1_1/margao_etm.lef"
built = "build/handoff/margao_etm.lef"

[[rebuilt]]
committed = "handoff/release_1_1/margao_etm_*.lib"
built = "build/handoff/margao_etm_*.lib"

[[rebuilt]]
committed = "handoff/release_1_1/margao_etm_*.sdc"
built = "build/handoff/margao_etm_*.sdc"

# power recovery: the sustained workload at TT, SRAM allowance included
[[goal]]
figure = "power_mw"
max = 39.5

[[goal]]
figure = "macro_power_mw"
max = 11.5

[[goal]]
figure = "clock_power_mw"
max = 3.79

[[goal]]
figure = "leakage_power_mw"
max = 0.654

# clock tree: register insertion and skew at SS
[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
max = 0.307

[[goal]]
figure = "clock_skew_ns"
max = 0.056

# setup margin at SS over the SDC's uncertainty, hold at FF
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.0
