# Release 1.2's layout with the kit's extra DRC rules, which a release run of this size leaves out.
# Run with --only drc.
include = "signoff/katydid_shield.toml"

[decks]
extra_rules = true
