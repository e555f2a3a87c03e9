# Flow settings for the top floorplan check's bad-input case

export DESIGN_NAME = lvc_top
export MAX_ROUTING_LAYER = M7
