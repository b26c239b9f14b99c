# Compact derivative sldc_enc_c and its 145 MHz revision sldc_enc_c_eco
# The same RTL in a 1.2:1 outline filled to 60% (doc/floorplan.rst, Compact
# derivative). Each compact-TARGET runs the base's TARGET in a build folder of
# its own, with the derivative's layout settings and sign-off files. The
# derivative's round repairs at its own period and it has no 150 MHz
# revision, so the base's eco-same does not apply to it.

COMPACT_BUILD := $(BUILD)/compact
COMPACT_VARIABLES := BUILD=$(COMPACT_BUILD) LAYOUT_SETTINGS=flow/settings_compact.tcl SIGNOFF_NAME=$(DESIGN)_c \
    PATHS_REVISIONS=eco PATHS_TITLE="compact derivative" PATHS_TITLE.eco="compact derivative's 145 MHz revision" \
    LAYOUT_PNG=doc/images/layout_compact.png
COMPACT_CHECKS := signoff-run scan-sim xsim check-floorplan equiv signoff-eco scan-sim-eco xsim-eco \
    power-modes power-modes-eco clock-report spares-placed spares spares-eco worst-paths handoff check-views
COMPACT_OUT := $(COMPACT_BUILD)/signoff

.PHONY: signoff-compact

compact-%:
	$(MAKE) --no-print-directory $* $(COMPACT_VARIABLES)

# Sign-off of the derivative and its revision, each check to its log
signoff-compact:
	$(MAKE) --no-print-directory gds timing $(COMPACT_VARIABLES)
	@mkdir -p $(COMPACT_OUT)/logs
	@rm -f $(COMPACT_OUT)/summary.new; failed=0; for check in $(COMPACT_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check $(COMPACT_VARIABLES) > $(COMPACT_OUT)/logs/$$check.log 2>&1; then \
	    result=pass; else result=FAIL; failed=1; fi; \
	    printf '%-16s %-5s %s\n' $$check $$result $(COMPACT_OUT)/logs/$$check.log >> $(COMPACT_OUT)/summary.new; \
	done; \
	grep -hs "^SIGNOFF " $(COMPACT_OUT)/logs/signoff-run.log | tail -1 | sed 's/^/compact:         /' \
	    >> $(COMPACT_OUT)/summary.new || true; \
	grep -hs "^signoff-eco-run: SIGNOFF " $(COMPACT_OUT)/$(DESIGN)_eco/summary.txt | tail -1 \
	    | sed 's/^signoff-eco-run:/compact eco:/' >> $(COMPACT_OUT)/summary.new || true; \
	mv $(COMPACT_OUT)/summary.new $(COMPACT_OUT)/summary.txt; cat $(COMPACT_OUT)/summary.txt; exit $$failed
