# Router options for the stages after placement

# The router's tree builder spends skew on timing unless a bound is given.
# The clock stage passes these options on to clock_tree_synthesis.
export FLOW_CLOCK_OPTIONS := -max_skew 0.3
