# MODES
[[mode]]
name = "func"
sdc = ["flow/demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/demod_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_en is low in functional mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between core_clk and fabric_clk flops"

# PORT BUDGETS THE LIMITS LEAVE OPEN
# Each reset arrives with its own interface's budget, scan ports share the
# sample stream's in functional mode, and shift mode gives every port 40% of
# its 10 ns period.
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave never answers with ERROR, so HRESP is tied to OKAY (interface note, configuration port)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "sample_tdata[30]", "sample_tdata[31]"]
reason = "registers are whole words, so the byte address and the size are not decoded; HTRANS[0] only tells SEQ from NONSEQ; sample bits 31 and 30 are defined as zero"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_config_crossing.acknowledge", "u_config.u_config_crossing.request", "u_config.u_status_crossing.acknowledge", "u_config.u_status_crossing.request"]
reason = "request and acknowledge of the configuration and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_config_crossing.held_settings"]
to = ["u_config.u_config_crossing.core_config"]
reason = "held configuration word, taken by the core only on a capture that follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_status_crossing.held_status"]
to = ["u_config.u_status_crossing.snapshot"]
reason = "held counter snapshot, taken by the fabric only on a load that follows from the synchronized request"

[[crossing]]
scheme = "other"
from = ["u_config.u_config_crossing.held_settings", "u_config.u_registers.previous_frames[9]"]
to = ["scan_out"]
reason = "fabric flops at the end of a scan chain drive scan_out, which the functional constraints time on core_clk; scan_out is read only in shift mode, where both clocks run in phase"
