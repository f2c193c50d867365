# Keep the spine's nets on the layers that the top's floorplan gives them
# (::spine_layers, ::spine_nets from the calling step)

set_net_routing -layers $::spine_layers $::spine_nets
