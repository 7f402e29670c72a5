# Router options for the top's stages after placement

# The top's tree builder gets the same bound on skew as the partition's.
export FLOW_TOP_CLOCK_OPTIONS := -max_skew 0.3
