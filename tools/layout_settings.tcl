# Router settings beyond OpenROAD's

# Leave out the router's crosstalk buffering, which no limit of the design asks for and which fills the rows
set_signoff_parts -noise_cures 0

# Build clock trees of buffers alone, so that a net taken off the tree keeps its polarity at every level, and bound
# the skew, which the tree builder otherwise spends on timing (ps)
set ::tool_cts_options {-no_inverters -max_skew 20}

# Keep nets to a layer range in global and detailed routing and in repair; ways into pins may leave it, and nets
# behind new buffers take it over
proc tool_route_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
