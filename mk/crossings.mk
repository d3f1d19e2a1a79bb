CROSSINGS_BUILD := build/crossings
CHECK_CROSSINGS := python3 flow/check_crossings.py

# each bad case must fail, and for its own reason
define refuse_crossings
	@if $(CHECK_CROSSINGS) $(1) > $(CROSSINGS_BUILD)/refused.log; then \
	  echo "check_crossings passed $(1)"; exit 1; \
	elif ! grep -q "$(2)" $(CROSSINGS_BUILD)/refused.log; then \
	  echo "check_crossings refused $(1) without saying \"$(2)\""; exit 1; \
	else echo "check_crossings refused $(1), as it must"; fi
endef

lint-crossings:
	@mkdir -p $(CROSSINGS_BUILD)
	$(CHECK_CROSSINGS) tests/cases/crossing_good.json
	$(CHECK_CROSSINGS) --routed tests/cases/crossing_mixed_routed.json tests/cases/crossing_mixed.json
	$(call refuse_crossings,tests/cases/crossing_over.json,over 10.0 ns of row fills)
	$(call refuse_crossings,tests/cases/crossing_qspi_over.json,over 5.0 ns of row qspi_pins)
	$(call refuse_crossings,tests/cases/crossing_unmapped.json,unmapped: host_side.control.status)
	$(call refuse_crossings,tests/cases/crossing_no_section.json,section 'detailed_net_timings' is missing)
	$(call refuse_crossings,tests/cases/crossing_truncated.json,not a readable JSON report)
	$(call refuse_crossings,tests/cases/crossing_absent.json,no such report)
	$(call refuse_crossings,tests/cases/crossing_mixed.json,several launch clocks)
	$(call refuse_crossings,--routed tests/cases/crossing_mixed_routed.json tests/cases/crossing_good.json,has no delay in the report)

# every routed seed of the grade, each with its routed netlist
release-crossings:
	@reports="$(wildcard $(TOP_BUILD)/pnr/speed$(SPEED)_seed*/report.json)"; \
	if [ -z "$$reports" ]; then echo "no routed report in $(TOP_BUILD)/pnr for grade $(SPEED)"; exit 1; fi; \
	$(CHECK_CROSSINGS) --netlist require --all-rows $$reports

.PHONY: lint-crossings release-crossings
