# Releases 1.2 and 1.3 (on release 1.0's routed layout) and releases 2.0 to 2.3 (each on the base
# layout of its RTL): the routed layout with the discriminator nets between VSS shield walls
# (tools/eco.mk, make release-2.3). The same locked limits and design settings as releases 1.0 and 1.1.
include = "signoff/katydid.common.toml"

[files]
synth = "build/flow/synth/katydid.v"
odb = "build/shield/final/katydid.odb"
gds = "build/shield/gds/katydid.gds"

# The ECO rewires the 36 discriminator nets and adds VSS walls beside them, joined to the core
# ring through TopVia1, TopMetal1 and TopVia2. No metal layer is held whole, because each TopVia2
# brings its own landing on TopMetal2 over the ring.
[frozen]
start = "build/flow/final/katydid.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = []
reason = "a metal-only change of the discriminator nets' wiring and their VSS shields in the gap between the pad ring and the core"

# the heavier of the two loads: the saturating burst against the parallel March C-, each over its
# own window (measure-01; release 2.0: 146.0 against 65.9 mW, make shield-power-loads)
[power]
workload = "test=workload"
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"
