# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# PORTS
# Every input is driven by a four-times buffer and every output drives 4 fF,
# in every mode.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# In the shift and capture modes the tester drives and samples every data
# port, scan_en included, half a scan period from the edge.
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# MACROS
[[macro]]
name = "dual_clock_ram_128x64"
lef = "macros/dual_clock_ram_128x64.lef"
lib = { typical = "macros/dual_clock_ram_128x64.lib" }
model = ["macros/dual_clock_ram_128x64.v"]

[[macro]]
name = "fakeram_256x64"

[[rebuilt]]
committed = "macros/dual_clock_ram_128x64.*"
built = "build/synth/macros/dual_clock_ram_128x64.*"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched by location after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["g_pair*.u_queue_pair.port_side*.wr_gray*", "g_pair*.u_queue_pair.port_side*.rd_gray*"]
reason = "queue write and read pointers in Gray code, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["g_pair*.u_queue_pair.port_side*.rec_wr_gray*"]
reason = "frame-end record FIFO write pointer in Gray code, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_time_base.request", "u_time_base.ack", "u_apb_regs.request", "u_apb_regs.ack"]
reason = "request and acknowledge of four-phase handshakes, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_tod_reset.u_sync.second_stage", "u_core_reset.u_sync.second_stage"]
reason = "a synchronized reset read as a level on the other side, held for at least 8 cycles of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_fab_n", "rst_tod_n", "rst_apb_n"]
reason = "raw reset pins, asserted and released at any time, taken as data by two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["g_pair*.u_queue_pair.port_side*.record_entry*"]
reason = "frame-end records, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_time_base.held_sec*", "u_time_base.held_ns*", "u_time_base.held_pps"]
reason = "ToD sample held from before the request rises until it is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_addr*", "u_apb_regs.hold_wdata*", "u_apb_regs.hold_strb*", "u_apb_regs.hold_write"]
reason = "APB access held from before the request rises until it is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.resp_data*", "u_apb_regs.resp_err"]
reason = "read data and error held from before the acknowledge rises until the request falls"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "registers are whole words, so the byte offset is ignored, and protection is not checked"

[[allow]]
what = "unread_input"
names = ["fab_tkeep[0]"]
reason = "every beat holds at least one byte from lane 0, so lane 0 is always valid"

[[allow]]
what = "unread_input"
names = ["tod_time[30]", "tod_time[31]"]
reason = "nanoseconds stay below 10^9, so the two top bits are always 0"

[[allow]]
what = "unread_input"
names = ["tod_time[48]", "tod_time[49]", "tod_time[50]", "tod_time[51]", "tod_time[52]", "tod_time[53]", "tod_time[54]", "tod_time[55]", "tod_time[56]", "tod_time[57]", "tod_time[58]", "tod_time[59]", "tod_time[60]", "tod_time[61]", "tod_time[62]", "tod_time[63]", "tod_time[64]", "tod_time[65]", "tod_time[66]", "tod_time[67]", "tod_time[68]", "tod_time[69]", "tod_time[70]", "tod_time[71]", "tod_time[72]", "tod_time[73]", "tod_time[74]", "tod_time[75]", "tod_time[76]", "tod_time[77]", "tod_time[78]", "tod_time[79]"]
reason = "residence times need only the low 16 bits of the seconds, as the ingress time carries"
