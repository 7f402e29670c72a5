# Top pins against release 1.3

# The 150 MHz grade keeps every top pin of release 1.3: names, directions,
# layers, shapes and places, and the die area. So does the deep-delay top
# (TOP_LEVEL=lluta_trg_deep). TOP_PINS_DEF names another layout.
TOP_PINS_DEF ?= $(BUILD)/$(TOP_LEVEL)/final.def

.PHONY: check-top-pins
check-top-pins: $(TOP_PINS_DEF)
	python3 scripts/top_pins.py --def $< --compare tests/cases/lluta_trg_pins_release_1_3.txt
