# Flow settings with signals allowed onto TopMetal1
export DESIGN_NAME = katydid_top
export PLATFORM = ihp-sg13g2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
