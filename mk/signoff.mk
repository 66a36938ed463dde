# Whole build and sign-off of both levels

# Both levels from a clean checkout to GDS, the sign-off runs, the hand-off
# views and the project's own checks. It runs outside continuous
# integration, for hours; make -k goes on past a failing check.
.PHONY: signoff own-checks
signoff: coati_matcher-backend coati_sme-signoff handoff own-checks

# The checks read the final results by path, so they start in a make of
# their own once the layouts and hand-off views are written, whatever the
# sign-off runs found. The IR maps take the power runs' full-load activity,
# so they come last. Every check runs (-k); the status is the first make's.
own-checks: handoff coati_sme-final coati_matcher-final
	$(MAKE) -k coati_sme-scan-shift coati_sme-four-state check-bumps flat-timing vt-share \
	  view-bounds check-final-floorplan arrival-gaps power-ratios power-ratios-matcher; \
	status=$$?; $(MAKE) -k ir-maps && exit $$status
