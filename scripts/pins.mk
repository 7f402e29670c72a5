# Top pins against release 1.3

# The 150 MHz grade keeps every top pin of release 1.3: names, directions,
# layers, shapes and places, and the die area.
.PHONY: check-top-pins
check-top-pins: $(BUILD)/lluta_trg/final.def
	python3 scripts/top_pins.py --def $< --compare tests/cases/lluta_trg_pins_release_1_3.txt
