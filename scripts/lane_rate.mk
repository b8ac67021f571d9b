# Issue rate of the workload case at the largest lane count, idle and beside commits, and its failing-input demonstration
LANE_RATE_BUILD := build/lane_rate
LANE_RATE_LANES ?= 5

# Release 1.0's RTL takes its list records from the free chain whatever their banks, and
# six lanes of this RTL miss the rate while another session commits
LANE_RATE_BAD_COMMIT := 451ab03

.PHONY: lane-rate lane-rate-bad

lane-rate:
	FLOW_HOME=$(FLOW_HOME) scripts/lane_rate.sh $(LANE_RATE_LANES) rtl $(LANE_RATE_BUILD)/lanes$(LANE_RATE_LANES)

lane-rate-bad:
	rm -rf $(LANE_RATE_BUILD)/bad
	mkdir -p $(LANE_RATE_BUILD)/bad
	git archive $(LANE_RATE_BAD_COMMIT) rtl | tar -x -C $(LANE_RATE_BUILD)/bad
	! FLOW_HOME=$(FLOW_HOME) scripts/lane_rate.sh 6 $(LANE_RATE_BUILD)/bad/rtl $(LANE_RATE_BUILD)/bad/lanes6 > $(LANE_RATE_BUILD)/bad/check.log
	grep "^lane rate: 6 lanes, .* bench PASS: FAIL" $(LANE_RATE_BUILD)/bad/check.log
	! FLOW_HOME=$(FLOW_HOME) scripts/lane_rate.sh 6 rtl $(LANE_RATE_BUILD)/bad/six > $(LANE_RATE_BUILD)/bad/six.log
	grep "^lane rate with commits: 6 lanes, .* bench PASS: FAIL" $(LANE_RATE_BUILD)/bad/six.log
