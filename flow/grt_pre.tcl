# ==============================================================================
# grt_pre.tcl    Router layers and capacity adjustments
# ==============================================================================

source [file join [file dirname [info script]] padding.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Set here rather than at floorplan, since the placer reads them too and would
# inflate cells. met1 loses most to the rails and pin access, met2 to the
# channel escapes, and met4 to the grid straps.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15

# Margin of the repair after global route
set ::env(SETUP_SLACK_MARGIN) $::env(CPMD_GRT_SETUP_MARGIN)
