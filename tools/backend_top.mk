# Router options for the top's stages after placement

# The top's tree builder gets the same bound on skew as the partition's.
export FLOW_TOP_CLOCK_OPTIONS := -max_skew 0.3

# The router's repairs take out port buffers that gain no time, but
# sign-off asks for one at every port that switches.
export FLOW_TOP_OPT_OPTIONS := -keep_port_buffers 1
