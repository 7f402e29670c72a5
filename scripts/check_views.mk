# Read-back of the hand-off views

# Each view is read once in a session of its own: the GDS, the abstract with
# each timing model, and the netlist with each corner's parasitics and then with
# each stand-alone SDC, whose port slacks are held to those of the project's
# constraints. CHECK_VIEWS_FAULT=1 reads a copy of each top's fast
# model with one clock-to-output arc made later, which must fail. A session
# that fails or runs out of time fails the check. With HANDOFF_CHANGE=NAME,
# as given to make handoff, the top's views are held to the change NAME's
# layout and constraints.
CHECK_VIEWS := $(BUILD)/checks/views
CHECK_VIEWS_FAULT ?=
CHECK_VIEWS_TIMEOUT := 600

.PHONY: check-views
check-views:
	@rm -rf $(CHECK_VIEWS) && mkdir -p $(CHECK_VIEWS)
	@python3 scripts/check_views.py prepare --handoff $(HANDOFF) --out $(CHECK_VIEWS) $(if $(CHECK_VIEWS_FAULT),--fault) $(if $(HANDOFF_CHANGE),--change $(HANDOFF_CHANGE))
	@touch $(CHECK_VIEWS)/sessions.status; \
	while read -r name script settings; do \
		echo "check-views: session $$name"; \
		timeout $(CHECK_VIEWS_TIMEOUT) env CHECK_ROOT=$(ROOT) $$settings $(call layout_run,$$script,$(CHECK_VIEWS)/$$name.log,$(HANDOFF_THREADS)) < /dev/null; \
		status=$$?; grep '^views:' $(CHECK_VIEWS)/$$name.log; \
		if [ $$status -ne 0 ]; then grep -v '^views:' $(CHECK_VIEWS)/$$name.log | tail -5; fi; \
		printf '%s %s\n' $$name $$status >> $(CHECK_VIEWS)/sessions.status; \
	done < $(CHECK_VIEWS)/sessions.txt
	@for level in trg_lane lluta_trg lluta_trg_deep; do \
		echo "check-views: session $${level}_gds"; \
		timeout $(CHECK_VIEWS_TIMEOUT) klayout -zz -r scripts/check_views_gds.py -rd gds=$(HANDOFF)/$$level/$$level.gds \
			-rd out=$(CHECK_VIEWS)/$$level/gds.tsv > $(CHECK_VIEWS)/$${level}_gds.log 2>&1; \
		status=$$?; grep '^views:' $(CHECK_VIEWS)/$${level}_gds.log; \
		printf '%s %s\n' $${level}_gds $$status >> $(CHECK_VIEWS)/sessions.status; \
	done
	@python3 scripts/check_views.py compare --handoff $(HANDOFF) --out $(CHECK_VIEWS) $(if $(HANDOFF_CHANGE),--change $(HANDOFF_CHANGE))
