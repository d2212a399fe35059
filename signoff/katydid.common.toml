include = "signoff/katydid.limits.toml"
design = "design.json"

# the first cycles after each reset, from model/make_limit_cases.py (its other run, queue_full,
# is the design bench's twelfth and last), and the clock-gating runs from
# model/make_gating_cases.py, which also writes pending_pairs (both pending entries of every
# discriminator, R4 in every slice) and drop_counts (drop counters past bits 10 and 13)
[[extra_bench]]
top = "katydid_tb"
files = ["tb/katydid_tb.sv"]
plusargs = ["+test=reset_release", "+test=static_while_run", "+test=bist_after_traffic", "+test=gating_bursts",
            "+test=pending_pairs", "+test=drop_counts"]

# TAP scans through Pause-IR and Pause-DR, with test_mode high and low
[[extra_bench]]
top = "tap_pause_tb"
files = ["tests/gating/tap_pause_tb.sv"]
plusargs = ["+test_mode=1", "+test_mode=0"]

# pads and the corner block per corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "tdc_corner"
lef = "corner/tdc_corner.lef"
lib = { slow = "corner/tdc_corner_slow.lib", typical = "corner/tdc_corner_typ.lib", fast = "corner/tdc_corner_fast.lib" }
model = ["corner/tdc_corner_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the clk tree to the ring tree and back"

# scan is stitched after placement; functional mode holds it off
[[inserted]]
hold = { test_mode = 0 }
ports = []
stage = "layout"
reason = "scan chains, scan enable tree and readout test muxes are added by the layout flow"


# the board's 10 pF on the output pads lies above the pads' own capacitance limits
[[timing.macro_pin]]
name = ["u_pad_ro_data_*/pad", "u_pad_ro_valid/pad", "u_pad_ro_clk/pad", "u_pad_ring_out/pad", "u_pad_tdo/pad"]
reason = "the specification's board load of 10 pF is above the output pads' Liberty limits (0.7 to 2.6 pF), and their tables reach 10 to 30 pF"

# discriminator inputs that reach only the corner block's delay lines
[[timing.analog_port]]
name = ["disc[0]", "disc[1]", "disc[2]", "disc[3]", "disc[4]", "disc[5]", "disc[6]", "disc[7]", "disc[8]", "disc[18]", "disc[19]", "disc[20]", "disc[21]", "disc[22]", "disc[23]", "disc[24]", "disc[25]", "disc[26]", "disc[27]", "disc[28]", "disc[29]", "disc[30]", "disc[31]", "disc[32]", "disc[33]", "disc[34]", "disc[35]"]
reason = "discriminator edges are asynchronous analog events that the corner block's delay lines time to the clock; they meet no register of the core, so they carry no input delay"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["bunch_rst"]
gated_by = ["disc[17]", "test_mode"]
reason = "an outside pin, synchronized and edge-detected in clk; the scan mux ahead of stage 2 is held by scan enable (disc[17] in test mode)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_bridge.req", "u_core.u_ring_bridge.ack", "u_core.u_ring_regs.run", "u_core.u_ring_regs.settings_toggle", "u_core.u_tap_regs.bist_start", "u_core.u_mbist_ctrl.start_ack", "u_core.u_mbist_ctrl.busy", "u_core.u_mbist_ctrl.done", "u_core.u_mbist_ctrl.refused"]
gated_by = ["disc[17]", "test_mode"]
reason = "handshake levels of the ring bridge and the BIST start, the slices' run requests and the static write strobe, each through two flops; the scan mux ahead of stage 2 is held by scan enable (disc[17] in test mode)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_ring_regs.core_reset"]
modes = ["func", "bist"]
reason = "chip reset and the ring's core reset assert at once and release through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every asynchronous reset comes straight from the rst_n pad, which the tester holds during shift"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous TAP reset; TCK is held while it is low, as the standard requires of the host"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_port.frame_data", "u_core.u_ring_port.frame_address", "u_core.u_ring_port.frame_write"]
reason = "frame fields held stable by the ring side while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_bridge.read_data"]
reason = "read data held stable by the clk side while the synchronized acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_slice_*.u_slice_bist.cal_failed", "u_core.u_slice_*.u_slice_bist.queue_failed", "u_core.u_slice_*.u_slice_bist.bist_fail_queue", "u_core.u_slice_*.u_slice_bist.cal_fail_address"]
reason = "BIST results held stable once busy falls, read in tck after the synchronized done"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_regs.modulus", "u_core.u_ring_regs.offset", "u_core.u_ring_regs.age_limit", "u_core.u_ring_regs.cb_cfg"]
reason = "static settings, copied into clk through a gate opened by the synchronized write strobe, which the ring side raises a cycle after the write, by the fall of the last synchronized run request or by the reset release, so the ring value has been still for a synchronizer delay at every copy"
