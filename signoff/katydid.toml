# Release 1.0's layout (route-21), as the base flow builds it
include = "signoff/katydid.common.toml"

[files]
synth = "build/flow/synth/katydid.v"
odb = "build/flow/final/katydid.odb"
gds = "build/flow/gds/katydid.gds"

# the heavier of the two loads: the saturating burst (176.6 mW) against the parallel
# March C- (114.1 mW), each over its own window (measure-01)
[power]
workload = "test=workload"
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"
