# Scan shift simulation of the final netlist, and its failing-input demonstration
SCAN_BUILD := build/scan
SCAN_SIMULATOR ?= icarus
SCAN_CHECK := python3 scripts/scan_shift_sim.py --simulator $(SCAN_SIMULATOR) --threads $(NUM_CORES)

.PHONY: scan-sim scan-sim-bad

# The traced order must also match the chain file that placement wrote.
scan-sim: $(FLOW_BUILD)/6_final.odb
	$(SCAN_CHECK) $(FLOW_BUILD)/6_final.v --build $(SCAN_BUILD)/sim --chains $(FLOW_BUILD)/scan_chains.txt

# A cut chain must stop the trace, and a flop without its clock must fail the shift.
# The target passes only when the check fails on each broken copy for that reason.
scan-sim-bad: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(SCAN_BUILD)/bad
	$(SCAN_CHECK) $(FLOW_BUILD)/6_final.v --build $(SCAN_BUILD)/bad --break cut --output $(SCAN_BUILD)/bad/cut.v
	$(SCAN_CHECK) $(FLOW_BUILD)/6_final.v --build $(SCAN_BUILD)/bad --break clock --output $(SCAN_BUILD)/bad/clock.v
	! $(SCAN_CHECK) $(SCAN_BUILD)/bad/cut.v --build $(SCAN_BUILD)/bad/cut > $(SCAN_BUILD)/bad/cut.log
	grep "scan shift FAIL: chain 7 untraceable" $(SCAN_BUILD)/bad/cut.log
	! $(SCAN_CHECK) $(SCAN_BUILD)/bad/clock.v --build $(SCAN_BUILD)/bad/clock > $(SCAN_BUILD)/bad/clock.log
	grep -E "^ +7 .*FAIL" $(SCAN_BUILD)/bad/clock.log
	grep "scan shift FAIL: 15 of 16 chains" $(SCAN_BUILD)/bad/clock.log
