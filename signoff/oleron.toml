include = ["signoff/oleron.limits.toml", "signoff/oleron-eco-except.toml"]
design = "design.json"

# the released layout is release 3.1's routed block with the BUSY and ABORTED mend in metal (eco/busy_abort), and
# the synthesized netlist is that of rtl/
[files]
synth = "build/oleron/1_synth.v"
def = "build/eco/7_final.def"
gds = "build/eco/oleron.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the same bench with monitors that look inside the design: the bank monitor, bound to the SRAM model, holds every
# tile cache write to the read port's data and every allocation to the replacement rule, and the latency monitor,
# bound to the RTL's own modules, holds a hit to 14 cycles; a bind is no part of the main bench, so they run here;
# the bank monitor is the bench's own but clocked from the bench's core clock, because it follows the read port on
# bank 0's clock pin, which the SRAM clock gate stops whenever bank 0 is idle
[[extra_bench]]
top = "oleron_tb"
files = ["tb/tb_pkg.sv", "tb/tb_bank_pkg.sv", "tb/tb_axi_source.sv", "tb/tb_axi_sink.sv", "tb/tb_csr_master.sv",
         "tb/tb_gyro_source.sv", "tb/oleron_tb.sv", "tb/tb_prefetch_monitor.sv", "tests/bench/sram_bank_monitor.sv",
         "tb/tb_lane_latency.sv"]
plusargs = ["+test=workload", "+test=identity", "+test=pole", "+test=roll"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops, stitches the chains and gates scan_out after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from core_clk to reg_clk"

[[allow]]
what = "constant_output"
names = ["src_axi_araddr[0]", "src_axi_araddr[1]", "src_axi_araddr[2]", "src_axi_araddr[3]", "src_axi_araddr[4]"]
reason = "a fill reads one tile row of 32 bytes a burst, so every read address is 32-byte aligned and its five low bits are 0"

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "registers are 32-bit words at byte addresses, so the two low address bits are ignored"

[[allow]]
what = "unread_input"
names = ["src_axi_rlast"]
reason = "every read burst has two beats and the fill unit counts the beats of a tile, so the last-beat flag carries nothing new"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "each reset pin is asynchronous and enters its own domain through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cmd_req", "u_regs.ev_ack", "u_regs.u_reg_reset_sync.q"]
reason = "the command request, the event acknowledge and the register port's reset state enter core_clk through oleron_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_in_reset", "u_regs.busy_out", "u_regs.cmd_ack_core", "u_regs.ev_req"]
reason = "the core's reset state, busy level, command acknowledge and event request enter reg_clk through oleron_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.width", "u_regs.src_y_lo", "u_regs.src_y_hi", "u_regs.src_c_lo", "u_regs.src_c_hi", "u_regs.dst_y_lo",
        "u_regs.dst_y_hi", "u_regs.dst_c_lo", "u_regs.dst_c_hi", "u_regs.src_stride", "u_regs.dst_stride",
        "u_regs.filter_k", "u_regs.clamp_sin", "u_regs.clamp_cos", "u_regs.cmd_start_bit", "u_regs.cmd_orient_bit"]
reason = "configuration and command bits are held during the handshake, and the core copies them when the synchronised request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ev_data"]
reason = "event bits are held while the event request is up, and the register port takes them when the synchronised request arrives"

[power]
mode = "func"
workload = "test=workload"

[frozen]
start = "build/base/src/build/oleron/7_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the mend moves pins of three spare gates of the register port's cluster and of three gates of the register side onto the abort and busy terms; no cell is added, removed, moved or resized, and only the ten nets whose pins changed are routed again, with new wires on M2 to M4 alone"

# release 1.2's walk marks: a mark that arrives as the next walk starts is dropped, and a tile is fetched again
[[fault]]
name = "walk_mark_dropped"
build = "patch -s -p1 < tests/faults/walk_mark_dropped.patch"
fails = "bench:run/test=seam"

# release 1.3's victim choice, blind to a found mark in flight; only the unit test makes the prefetch that shows it
[[fault]]
name = "found_mark_ignored"
build = "patch -s -p1 < tests/faults/found_mark_ignored.patch"
command = "make --no-print-directory mark-test"
says = "prefetch mark test failed"

# the found mark counted for every set, which keeps a prefetch of another set off a way that the rules take
[[fault]]
name = "found_mark_any_set"
build = "patch -s -p1 < tests/faults/found_mark_any_set.patch"
command = "make --no-print-directory mark-test"
says = "prefetch mark test failed"

# release 2.0's victim choice, with the used mark fix of release 2.1 taken out of rtl/
[[fault]]
name = "used_mark_window"
build = "patch -s -p1 -R < eco/used_mark/rtl.patch"
command = "make --no-print-directory used-test"
says = "where the rules choose"

# the SRAM clock gate enabled a cycle late, which drops the first access of every run of accesses
[[fault]]
name = "sram_gate_late"
build = "patch -s -p1 < tests/faults/sram_gate_late.patch"
fails = "bench:run/test=workload"

# the SRAM clock gate held open, which changes no output and saves nothing; the enable share count fails on it
[[fault]]
name = "sram_gate_open"
build = "patch -s -p1 < tests/faults/sram_gate_open.patch"
command = "make --no-print-directory sram-shares"
says = "clock edges for"

# the writer's frame width taken from the configuration copy, which an ORIENT_RESET in mid-frame reloads
[[fault]]
name = "orient_width"
build = "patch -s -p1 < tests/faults/orient_width.patch"
command = "make --no-print-directory port-test PORT_CASES=orient_width PORT_LANES=6"
says = "orient_width: FAIL"

# the register side's busy level taken from its first edge after its reset, so a core reset that crosses just
# after it sets ABORTED
[[fault]]
name = "both_resets"
build = "patch -s -p1 < tests/faults/both_resets.patch"
command = "make --no-print-directory port-test PORT_CASES=both_resets PORT_LANES=6"
says = "both_resets: FAIL"

# BUSY dropped with the core's busy level, ahead of the frame's events
[[fault]]
name = "busy_done"
build = "patch -s -p1 < tests/faults/busy_done.patch"
command = "make --no-print-directory port-test PORT_CASES=busy_done PORT_LANES=6"
says = "busy_done: FAIL"

# BUSY dropped with the core's busy level after a core reset, one reg_clk edge ahead of ABORTED
[[fault]]
name = "busy_abort"
build = "patch -s -p1 < tests/faults/busy_abort.patch"
command = "make --no-print-directory port-test PORT_CASES=busy_abort PORT_LANES=6"
says = "busy_abort: FAIL"

# a core reset seen at the edge that sets DONE counted as a reset of a running frame, so BUSY rises again for one edge
[[fault]]
name = "abort_after_done"
build = "patch -s -p1 < tests/faults/abort_after_done.patch"
command = "make --no-print-directory port-test PORT_CASES=busy_abort PORT_LANES=6"
says = "busy_abort: FAIL"
