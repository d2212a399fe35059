# Release 1.0's layout (route-21), as the base flow builds it
include = "signoff/katydid.common.toml"

[files]
synth = "build/flow/synth/katydid.v"
odb = "build/flow/final/katydid.odb"
gds = "build/flow/gds/katydid.gds"
