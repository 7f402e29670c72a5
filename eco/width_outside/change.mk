# Settings of the change width_outside

# TopVia1 and above keep the base's masks
CHANGE_TOP_LAYER := Metal5

# Masks that the change may order
CHANGE_MASKS := Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
