# Router settings after the constraints

set_effort $::env(LAYOUT_EFFORT)
