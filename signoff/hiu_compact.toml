# Release 1.3: the compact derivative, the function of release 1.1 laid out again at 62% starting utilization
include = "signoff/hiu_compact.limits.toml"
design = "compact/design_compact.json"

[vars]
layout = "build/compact/flow/final/hiu"

[files]
synth = "build/compact/flow/synth/hiu.v"
def = "$layout.def"
gds = "$layout.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hiu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hiu_shift.sdc"]

# Scan port budgets, set by the project
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in*", "scan_out*", "cxl_*", "mem_*", "apb_*", "irq", "rst_core_n", "rst_mem_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Register files
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for a scan flop, stitches eight chains with lockup latches and drives scan_out through an AND with scan_en, where the RTL ties it low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches between clock domains on each scan chain"

[[allow]]
what = "constant_output"
names = ["cxl_s2m_ndr_opcode", "cxl_s2m_drs_opcode"]
reason = "every NDR is Cmp and every DRS is MemData, both code 0"

[[allow]]
what = "unread_input"
names = ["cxl_m2s_rwd_opcode"]
reason = "every RwD opcode is a full-line write, so the opcode is not decoded"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_completion_cross.input_idle_mem", "u_completion_cross.read_gray", "u_completion_cross.write_gray",
        "u_containment.g_host[*].isolated", "u_header_queue.g_host[*].write_gray", "u_header_queue.g_host[*].read_gray",
        "u_mem_issue.stale", "u_regs.bridge_ack", "u_regs.bridge_request", "u_regs.irq_core",
        "u_write_buffer.read_gray", "u_write_buffer.write_gray", "memory_isolated_mem", "u_completion_cross.memory_error_mem"]
gated_by = ["core_stop_delay[3]", "mem_stop_delay[3]"]
reason = "Gray-coded FIFO pointers, per-host isolation and memory error flags and the APB bridge's request and acknowledge, each into a two-flop hiu_sync; the pointer synchronizers are cleared by the delayed stop of their own domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_mem_n", "apb_presetn"]
reason = "each raw reset enters only the two-flop synchronizers of the domains that it resets"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset_sync.sync_q", "u_core_reset_mem_sync.sync_q", "u_mem_reset_sync.sync_q", "mem_stop_delay[3]"]
reason = "a synchronized reset or the memory side's delayed stop, passed on into the other domains' reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_write_buffer.return_storage", "u_completion_cross.storage"]
reason = "FIFO words, read only below the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bridge_addr", "u_regs.bridge_wdata", "u_regs.bridge_write", "u_regs.response_data", "u_regs.response_error"]
reason = "APB bridge words, held stable from the request until the synchronized acknowledge"
