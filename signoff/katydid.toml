include = "signoff/katydid.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/katydid.v"
odb = "build/flow/final/katydid.odb"
gds = "build/flow/gds/katydid.gds"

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

# the heavier of the two loads is the saturating burst of the workload run
[power]
workload = "test=workload"

# the board's 10 pF on the output pads lies above the pads' own capacitance limits
[[timing.macro_pin]]
name = ["u_pad_ro_data_*/pad", "u_pad_ro_valid/pad", "u_pad_ro_clk/pad", "u_pad_ring_out/pad", "u_pad_tdo/pad"]
reason = "the specification's board load of 10 pF is above the output pads' Liberty limits (0.7 to 2.6 pF), and their tables reach 10 to 30 pF"
