# Release 1.1: the discriminator load ECO (tools/eco.mk) on release 1.0's routed layout. The same
# locked limits and design settings as release 1.0; its target is the specification's limit on the
# discriminator nets' slow-to-fast delay change (the dr9_drift row of release 1.0).
include = "signoff/katydid.common.toml"

[files]
synth = "build/flow/synth/katydid.v"
odb = "build/eco/final/katydid.odb"
gds = "build/eco/gds/katydid.gds"

# The ECO rewires the 36 discriminator nets on Metal1 to Metal5 and their vias, and changes
# nothing else: the start is release 1.0's routed layout as sign-off reads it
[frozen]
start = "build/flow/final/katydid.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
reason = "a metal-only change of the discriminator nets' wiring in the gap between the pad ring and the core"

# the heavier of the two loads: the saturating burst (176.6 mW) against the parallel
# March C- (114.1 mW), each over its own window (measure-01)
[power]
workload = "test=workload"
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"
