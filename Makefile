# Algenib-CLS build: testbench, vectors, flow and sign-off
SIGNOFF_CONFIG := signoff/algenib_cls.toml

.PHONY: all bench ci clean

all: bench

include tests/tests.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/lane_rate.mk
include model/model.mk
include flow/handoff.mk

# Testbench, design and mutant checks on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff-bench

# What every landing runs
# The checks on the sources and the flow up to placement share nothing, so they run side
# by side; the checks of the placed database and the six-lane issue rate follow.
ci:
	$(MAKE) -j3 --output-sync=target check-vectors bench coverage place bridge-skew
	$(MAKE) -j3 --output-sync=target early floorplan-check lane-rate rail-feed

# Every result from a clean checkout to GDS, the sign-off command, then the project's own
# checks on the final netlist and database. The committed hand-off views are built first,
# so that sign-off compares them with views/. The clock slew check reads the sign-off run's
# extracted parasitics of each corner.
.PHONY: signoff own-checks
signoff: finish
	$(MAKE) handoff-committed
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out build/signoff || status=$$?; \
	  for corner in SS TT FF; do \
	    ln -sf $(CURDIR)/build/signoff/parasitics/$$corner.spef $(FLOW_BUILD)/6_final_$$(echo $$corner | tr A-Z a-z).spef; \
	  done; \
	  $(MAKE) -k own-checks || status=1; exit $$status

own-checks: scan-sim four-state vt-share layout-check clock-slew lane-rate rail-feed

clean:
	rm -rf build/*
