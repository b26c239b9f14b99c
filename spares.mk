# Spare-cell clusters of the routed layouts

SPARE_REPORT := $(PYTHON) scripts/spare_report.py --settings flow/settings.tcl --plan $(PLAN) \
    $(addprefix --lef ,$(LEF_FILES))

.PHONY: spares spares-eco spares-placed spares-bad

spares: $(FINAL_DEF)
	@mkdir -p $(FINAL)/reports
	$(SPARE_REPORT) --def $(FINAL_DEF) --report $(FINAL)/reports/spares.rpt

# The same on the placed layout, for CI, which stops at placement
spares-placed: $(PLACED_DEF)
	@mkdir -p $(BUILD)/place/reports
	$(SPARE_REPORT) --def $(PLACED_DEF) --report $(BUILD)/place/reports/spares.rpt

spares-eco: $(ECO_DEF)
	@mkdir -p $(ECO)/reports
	$(SPARE_REPORT) --def $(ECO_DEF) --report $(ECO)/reports/spares.rpt

# Bad layouts
# Both are edits of the routed base DEF. The first takes out every cell of
# one cluster, and their connections, and lowers the component count to
# match, so that only the spare checks can object. The second moves one spare
# input from its tie net onto the first signal net of the NETS section.
SPARES_BAD := $(BUILD)/spares_bad
SPARE_BAD_CLUSTER := 00
SPARE_BAD_PIN := spare_00_nand2_1_0 A

spares-bad: $(FINAL_DEF)
	@rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	@awk -v prefix=spare_$(SPARE_BAD_CLUSTER)_ ' \
	    FNR == NR { if ($$1 == "COMPONENTS") inside = 1; else if ($$1 == "END" && $$2 == "COMPONENTS") inside = 0; \
	        else if (inside && $$1 == "-" && index($$2, prefix) == 1) removed++; next } \
	    $$1 == "COMPONENTS" { section = $$1; print "COMPONENTS " $$2 - removed " ;"; next } \
	    $$1 == "NETS" { section = $$1 } \
	    $$1 == "END" { section = "" } \
	    section == "COMPONENTS" && $$1 == "-" && index($$2, prefix) == 1 { next } \
	    section == "NETS" && index($$0, "( " prefix) { gsub("\\( " prefix "[^ ]+ [^ ]+ \\) ?", ""); if ($$0 ~ /^ *$$/) next } \
	    { print } \
	    END { if (!removed) { print "no component " prefix "* in the DEF" > "/dev/stderr"; exit 1 } }' \
	    $(FINAL_DEF) $(FINAL_DEF) > $(SPARES_BAD)/no_cluster.def
	@awk -v pin="( $(SPARE_BAD_PIN) )" -v target=$(SPARES_BAD)/moved_to.txt ' \
	    $$1 == "NETS" { section = 1 } \
	    $$1 == "END" { section = 0 } \
	    section && (at = index($$0, pin)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin) + 1); removed++ } \
	    section && !moved && $$1 == "-" && $$2 !~ /^spare_/ && $$3 == "(" && / \+ USE SIGNAL/ { \
	        sub(/ \(/, " " pin " (") ; moved = $$2; print moved > target } \
	    { print } \
	    END { if (removed != 1 || !moved) { print "the pin " pin " was not moved" > "/dev/stderr"; exit 1 } }' \
	    $(FINAL_DEF) > $(SPARES_BAD)/moved_pin.def
	@for case in no_cluster moved_pin; do \
	    if $(SPARE_REPORT) --def $(SPARES_BAD)/$$case.def --report $(SPARES_BAD)/$$case.rpt > $(SPARES_BAD)/$$case.txt 2>&1; then \
	        cat $(SPARES_BAD)/$$case.txt; echo "spare_report passed the bad case $$case"; exit 1; fi; \
	    echo "$$case:"; sed 's/^/  /' $(SPARES_BAD)/$$case.txt; done
	@grep -qF "FAIL mix: cluster $(SPARE_BAD_CLUSTER) is missing" $(SPARES_BAD)/no_cluster.txt \
	    || { echo "missing finding on no_cluster: mix: cluster $(SPARE_BAD_CLUSTER) is missing"; exit 1; }
	@expected="FAIL pins: $(SPARE_BAD_PIN) is on net $$(cat $(SPARES_BAD)/moved_to.txt), not on a tie net of cluster $(SPARE_BAD_CLUSTER)"; \
	    grep -qF "$$expected" $(SPARES_BAD)/moved_pin.txt || { echo "missing finding on moved_pin: $$expected"; exit 1; }
	@echo "spare_report failed on both bad layouts with the expected findings"
