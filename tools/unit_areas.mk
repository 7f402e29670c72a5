# Depth-dependent units synthesized alone at both depths
#
# Each unit whose size follows the delay-line depth is synthesized on its own
# with the base's and the derivative's depth package, at 7.5 ns, and the
# cells, registers and area of each are listed side by side. The flat top
# netlists name only registers by unit, so this is how the growth is split.
UNIT_AREAS := $(BUILD)/unit_areas
UNIT_AREAS_UNITS := valid_history delay_line config_shadow config_registers
UNIT_AREAS_COMMON := rtl/common/lluta_pkg.sv rtl/common/clock_gate.sv rtl/common/synchronizer.sv \
	rtl/common/reset_synchronizer.sv

# unit_area_files DEPTH_FOLDER UNIT
unit_area_files = $(UNIT_AREAS_COMMON) rtl/$(1)/trg_depth_pkg.sv rtl/top/trg_config_pkg.sv rtl/$(1)/delay_ram.sv \
	rtl/top/config_word.sv rtl/top/$(2).sv

.PHONY: report-unit-areas
report-unit-areas:
	@rm -rf $(UNIT_AREAS) && mkdir -p $(UNIT_AREAS)
	@echo 'create_clock -name clk_smp -period 7.5 [get_ports clk]' > $(UNIT_AREAS)/unit.sdc
	@printf '%-18s %-6s %7s %9s %11s\n' unit depth cells registers 'area um2'
	@for unit in $(UNIT_AREAS_UNITS); do for depth in top deep; do \
	  out=$(UNIT_AREAS)/$$depth.$$unit; \
	  files="$(call unit_area_files,$$depth,$$unit)"; \
	  gatesyn tools/synth.tcl $$unit $$out $(UNIT_AREAS)/unit.sdc "" $(THREADS) $$files > $$out.log 2>&1 \
	    || { echo "unit-areas: FAIL $$unit at $$depth, see $$out.log"; exit 1; }; \
	  printf '%-18s %-6s %7s %9s %11s\n' $$unit $$([ $$depth = top ] && echo 256 || echo 512) \
	    $$(awk '$$1 == "cells" || $$1 == "registers" || $$1 == "area" {print $$2}' $$out/results.txt); \
	done; done
