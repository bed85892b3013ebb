# Checks on every landing, and the full sign-off

SIGNOFF_OUT := build/signoff

# Sources, bench and mutants, then the flow through placement with its checks
ci:
	@echo "ci: sign-off of sources, bench, coverage and mutants"
	signoff run signoff/mfe.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function
	@echo "ci: flow through global placement, early sign-off and floorplan checks"
	$(MAKE) flow-ci

# Every level from a clean checkout to GDS, then the whole sign-off and the
# project's own checks, all of them run even when one fails
signoff:
	@status=0; \
	signoff run signoff/mfe.toml --record --out $(SIGNOFF_OUT)/mfe || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

.PHONY: ci signoff
