# ============================================================================
# signoff.mk -- every level to GDS, sign-off runs and own checks
# ============================================================================

# Included by the Makefile after the flow fragments. Each step records its
# exit status, so that one failure does not hide the others; the target fails
# at the end when any step failed.

SIGNOFF_JOBS ?= 8
SIGNOFF_DIR  := build/signoff

# Own checks run on the routed databases
SIGNOFF_CHECKS ?= checks checks-selftest checks-strip-selftest

.PHONY: signoff signoff-pg signoff-strip signoff-checks

# ECO 1, its sign-off at both levels and its own checks run only on request
# (SIGNOFF_ECO="signoff-eco1-pg signoff-eco1-strip signoff-checks-eco1") and
# only at commit 10563e8, whose sources build the layout that the ECO's base
# digest names.
SIGNOFF_ECO ?=
SIGNOFF_ECO_STEPS = $(if $(SIGNOFF_ECO),$(PG)_eco1 $(STRIP)_eco1 checks_eco1)

signoff: signoff-pg signoff-strip signoff-checks $(SIGNOFF_ECO)
	@status=0; \
	for step in $(PG) $(STRIP) checks $(SIGNOFF_ECO_STEPS); do \
	  printf "%-16s %s\n" $$step "$$(cat $(SIGNOFF_DIR)/$$step.verdict)"; \
	  [ "$$(cat $(SIGNOFF_DIR)/$$step.rc)" = 0 ] || status=1; \
	done; \
	exit $$status

# The partition's run stays in its default folder, which the strip's levels
# check reads.
signoff-pg: views-pg gds-pg
	@mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/$(PG).toml -j $(SIGNOFF_JOBS) --record > $(SIGNOFF_DIR)/$(PG).log 2>&1; \
	  echo $$? > $(SIGNOFF_DIR)/$(PG).rc
	tail -1 $(SIGNOFF_DIR)/$(PG).log > $(SIGNOFF_DIR)/$(PG).verdict
	cat $(SIGNOFF_DIR)/$(PG).verdict

signoff-strip: signoff-pg gds-strip
	signoff run signoff/$(STRIP).toml -j $(SIGNOFF_JOBS) --record > $(SIGNOFF_DIR)/$(STRIP).log 2>&1; \
	  echo $$? > $(SIGNOFF_DIR)/$(STRIP).rc
	tail -1 $(SIGNOFF_DIR)/$(STRIP).log > $(SIGNOFF_DIR)/$(STRIP).verdict
	cat $(SIGNOFF_DIR)/$(STRIP).verdict

signoff-checks: gds-pg gds-strip
	@mkdir -p $(SIGNOFF_DIR)
	$(MAKE) -k $(SIGNOFF_CHECKS) CHECKS_THREADS=$(SIGNOFF_JOBS) > $(SIGNOFF_DIR)/checks.log 2>&1; echo $$? > $(SIGNOFF_DIR)/checks.rc
	if [ "$$(cat $(SIGNOFF_DIR)/checks.rc)" = 0 ]; then echo "all passed"; else echo "failed, see $(SIGNOFF_DIR)/checks.log"; fi \
	  > $(SIGNOFF_DIR)/checks.verdict
	cat $(SIGNOFF_DIR)/checks.verdict

.PHONY: signoff-checks-eco1
signoff-checks-eco1: eco1-gds-pg eco1-gds-strip signoff-checks
	@mkdir -p $(SIGNOFF_DIR)
	$(MAKE) -k checks-eco1 CHECKS_THREADS=$(SIGNOFF_JOBS) > $(SIGNOFF_DIR)/checks_eco1.log 2>&1; \
	  echo $$? > $(SIGNOFF_DIR)/checks_eco1.rc
	if [ "$$(cat $(SIGNOFF_DIR)/checks_eco1.rc)" = 0 ]; then echo "all passed"; else echo "failed, see $(SIGNOFF_DIR)/checks_eco1.log"; fi \
	  > $(SIGNOFF_DIR)/checks_eco1.verdict
	cat $(SIGNOFF_DIR)/checks_eco1.verdict
