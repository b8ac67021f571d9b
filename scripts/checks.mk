# Project checks that sign-off does not make
CHECKS_BUILD := build/checks
CHECK_DB ?= $(FLOW_BUILD)/6_final.odb
FOUR_STATE_NETLIST ?= $(FLOW_BUILD)/6_final.v
VT_DESIGN ?= $(CHECK_DB)
CLOCK_DB ?= $(CHECK_DB)
CLOCK_SDC_DIR ?= sdc
CLOCK_PARASITICS ?=
CLOCK_MODES := func shift
CLOCK_CORNERS := SS TT FF
CLOCK_RUNS := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),clock-slew-$(mode)-$(corner)))

.PHONY: checks four-state vt-share layout-check clock-slew $(CLOCK_RUNS) coverage
.PHONY: four-state-bad vt-share-bad layout-check-bad clock-slew-bad checks-bad

four_state = FOUR_STATE_NETLIST=$(1) FOUR_STATE_DIR=$(CHECKS_BUILD)/four_state/$(basename $(notdir $(1))) \
  openroad -exit -no_init scripts/four_state_sim.tcl
vt_share = VT_DESIGN=$(1) openroad -exit -no_init scripts/vt_share.tcl
layout_check = LAYOUT_DB=$(1) openroad -exit -no_init scripts/floorplan_check.tcl

checks: four-state vt-share layout-check clock-slew

$(CHECKS_BUILD)/faults:
	mkdir -p $@

# No control output unknown after reset
four-state:
	$(call four_state,$(FOUR_STATE_NETLIST))

# SLVT at most 32% of the standard cells
vt-share:
	$(call vt_share,$(VT_DESIGN))

# Floorplan, keep-out and routing-layer targets on the final database
layout-check:
	$(call layout_check,$(CHECK_DB))

# Clock slew at every clock network pin, one session for each mode and corner
clock-slew: $(CLOCK_RUNS)
	@cat $(foreach run,$(CLOCK_RUNS),$(CHECKS_BUILD)/clock_slew/$(subst -,_,$(subst clock-slew-,,$(run))).txt) | grep '^clock slew'

# Arguments: database, mode, corner, parasitics, report
clock_slew = CLOCK_DB=$(1) CLOCK_MODE=$(2) CLOCK_CORNER=$(3) CLOCK_SDC=$(CLOCK_SDC_DIR)/$(2).sdc CLOCK_PARASITICS=$(4) \
  CLOCK_REPORT=$(5) openroad -exit -no_init scripts/clock_slew_check.tcl

$(CLOCK_RUNS): clock-slew-%:
	@mkdir -p $(CHECKS_BUILD)/clock_slew
	@$(call clock_slew,$(CLOCK_DB),$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(CLOCK_PARASITICS),$(CHECKS_BUILD)/clock_slew/$(subst -,_,$*).txt) \
	  > $(CHECKS_BUILD)/clock_slew/$(subst -,_,$*).log 2>&1; status=$$?; \
	  grep '^clock slew\|^pins:' $(CHECKS_BUILD)/clock_slew/$(subst -,_,$*).log || tail -5 $(CHECKS_BUILD)/clock_slew/$(subst -,_,$*).log; exit $$status

# Every M1 rail fed by a via stack at least every 10.8 um strap pitch, and a rail end within
# half of that; the limit counts an end double, with room for the core's east margin
RAIL_DB ?= $(FLOW_BUILD)/2_3_pdn.odb
RAIL_LIMIT := 20
RAIL_BAD_COMMIT := 713213d
.PHONY: rail-feed rail-feed-bad

rail-feed:
	@mkdir -p $(CHECKS_BUILD)
	@RAIL_DB=$(RAIL_DB) RAIL_LIMIT=$(RAIL_LIMIT) openroad -exit -no_init scripts/rail_feed.tcl > $(CHECKS_BUILD)/rail_feed.log 2>&1; \
	  status=$$?; grep '^rail feed' $(CHECKS_BUILD)/rail_feed.log || tail -5 $(CHECKS_BUILD)/rail_feed.log; exit $$status

# The grid of run30, whose sensor halo cut the vias of two VDD rails
rail-feed-bad: $(FLOW_BUILD)/2_2_scan.odb
	rm -rf $(CHECKS_BUILD)/rail_bad
	mkdir -p $(CHECKS_BUILD)/rail_bad
	git show $(RAIL_BAD_COMMIT):flow/pdn.tcl > $(CHECKS_BUILD)/rail_bad/pdn.tcl
	cp $(FLOW_BUILD)/2_2_scan.odb $(CHECKS_BUILD)/rail_bad/
	FLOW_BUILD=$(CHECKS_BUILD)/rail_bad openroad -exit -no_init $(CHECKS_BUILD)/rail_bad/pdn.tcl > $(CHECKS_BUILD)/rail_bad/pdn.log 2>&1
	! RAIL_DB=$(CHECKS_BUILD)/rail_bad/2_3_pdn.odb RAIL_LIMIT=$(RAIL_LIMIT) openroad -exit -no_init scripts/rail_feed.tcl \
	  > $(CHECKS_BUILD)/rail_bad/check.log 2>&1
	grep '^rail feed: .*: FAIL' $(CHECKS_BUILD)/rail_bad/check.log

# The APB bridge alone, its core reset copy reaching core_ready 30 ps after the other flops,
# against a core reset 10 ps ahead of a pclk edge. The bridge of 48ace6c reset its request
# toggle from the unregistered copy and ends that read with OKAY and stale data.
BRIDGE_SKEW_BUILD := $(CHECKS_BUILD)/bridge_skew
BRIDGE_SKEW_BAD_COMMIT := 48ace6c
.PHONY: bridge-skew bridge-skew-bad

# Arguments: bridge source, folder
bridge_skew = rm -rf $(2) && mkdir -p $(2) && \
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module apb_bridge_skew_tb -Mdir $(2)/obj \
    rtl/algenib_pkg.sv rtl/sync_2ff.sv $(1) tb/apb_bridge_skew_tb.sv > $(2)/build.log 2>&1 && \
  $(2)/obj/Vapb_bridge_skew_tb > $(2)/run.log 2>&1; \
  grep '^BENCH\|^skew' $(2)/run.log; ! grep -q '^BENCH FAIL' $(2)/run.log && grep -q '^BENCH PASS' $(2)/run.log

bridge-skew:
	@$(call bridge_skew,rtl/apb_bridge.sv,$(BRIDGE_SKEW_BUILD)/rtl)

bridge-skew-bad:
	@mkdir -p $(BRIDGE_SKEW_BUILD)
	@git show $(BRIDGE_SKEW_BAD_COMMIT):rtl/apb_bridge.sv > $(BRIDGE_SKEW_BUILD)/apb_bridge_bad.sv
	@! ( $(call bridge_skew,$(BRIDGE_SKEW_BUILD)/apb_bridge_bad.sv,$(BRIDGE_SKEW_BUILD)/bad) )
	@grep -q '^BENCH FAIL skew 30 ps, read cut by the core reset' $(BRIDGE_SKEW_BUILD)/bad/run.log

# Line and branch coverage of the benches on the RTL
coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only coverage --out build/signoff-coverage

# Failing inputs: each target succeeds only when its check fails for the planted fault
checks-bad: four-state-bad vt-share-bad layout-check-bad clock-slew-bad rail-feed-bad bridge-skew-bad

# res_valid's flop with the reset term of its next-state logic tied inactive
define reset_cut_tcl
read_db $$::env(FAULT_SOURCE)
set block [ord::get_db_block]

proc driver {net} {
  foreach pin [$$net getITerms] {
    if {[$$pin isOutputSignal]} {
      return $$pin
    }
  }
  return ""
}

# Polarity of a net that buffers and inverters lead back to a reset net, else -1
proc reset_polarity {net} {
  set inverted 0
  while {1} {
    if {[string match *rst_n [$$net getName]]} {
      return $$inverted
    }
    set pin [driver $$net]
    if {$$pin eq ""} {
      return -1
    }
    set master [[[$$pin getInst] getMaster] getName]
    if {[string match INV* $$master]} {
      set inverted [expr {!$$inverted}]
    } elseif {![string match BUF* $$master]} {
      return -1
    }
    set net [[[$$pin getInst] findITerm A] getNet]
  }
}

set net [[$$block findBTerm $$::env(FAULT_PORT)] getNet]
while {1} {
  set inst [[driver $$net] getInst]
  if {![regexp {^(BUF|INV)} [[$$inst getMaster] getName]]} break
  set net [[$$inst findITerm A] getNet]
}
puts "flop behind $$::env(FAULT_PORT): [$$inst getName]"

set queue [list [[$$inst findITerm D] getNet]]
set cut ""
while {[llength $$queue] && $$cut eq ""} {
  set queue [lassign $$queue net]
  set pin [driver $$net]
  if {$$pin eq ""} continue
  set gate [$$pin getInst]
  if {[regexp {^(DFF|SDF|ICG)} [[$$gate getMaster] getName]] || [[$$gate getMaster] isBlock]} continue
  foreach input [$$gate getITerms] {
    if {[$$input isOutputSignal] || [$$input getSigType] in {POWER GROUND} || [$$input getNet] eq "NULL"} continue
    set polarity [reset_polarity [$$input getNet]]
    if {$$polarity >= 0} {
      set cut [list $$input $$polarity]
      break
    }
    lappend queue [$$input getNet]
  }
}
if {$$cut eq ""} {
  puts "no reset term found"
  exit 1
}
lassign $$cut input polarity
set tie_master [expr {$$polarity ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]
set tie [odb::dbInst_create $$block [[ord::get_db] findMaster $$tie_master] fault_tie]
set tie_net [odb::dbNet_create $$block fault_tie_net]
[lindex [lmap pin [$$tie getITerms] {expr {[$$pin isOutputSignal] ? $$pin : [continue]}}] 0] connect $$tie_net
puts "cut: [[$$input getInst] getName]/[[$$input getMTerm] getName] was on [[$$input getNet] getName], now on $$tie_master"
$$input disconnect
$$input connect $$tie_net
write_verilog $$::env(FAULT_OUT)
endef

four-state-bad: | $(CHECKS_BUILD)/faults
	$(file > $(CHECKS_BUILD)/faults/reset_cut.tcl,$(reset_cut_tcl))
	FAULT_SOURCE=$(FLOW_BUILD)/3_place.odb FAULT_PORT=res_valid FAULT_OUT=$(CHECKS_BUILD)/faults/reset_cut.v \
	  openroad -exit -no_init $(CHECKS_BUILD)/faults/reset_cut.tcl > $(CHECKS_BUILD)/faults/reset_cut.log 2>&1
	@grep -E '^(flop|cut)' $(CHECKS_BUILD)/faults/reset_cut.log
	! $(call four_state,$(CHECKS_BUILD)/faults/reset_cut.v) > $(CHECKS_BUILD)/faults/four_state.log 2>&1
	@grep '^four-state' $(CHECKS_BUILD)/faults/four_state.log
	@grep -q 'four-state: res_valid is x' $(CHECKS_BUILD)/faults/four_state.log

# Every RVT cell of the synthesized netlist swapped for its SLVT twin
vt-share-bad: | $(CHECKS_BUILD)/faults
	sed -e 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(FLOW_BUILD)/1_synth.v > $(CHECKS_BUILD)/faults/all_slvt.v
	! $(call vt_share,$(CHECKS_BUILD)/faults/all_slvt.v) > $(CHECKS_BUILD)/faults/vt_share.log 2>&1
	@grep '^ \|^vt share' $(CHECKS_BUILD)/faults/vt_share.log
	@grep -q 'vt share: FAIL, SLVT' $(CHECKS_BUILD)/faults/vt_share.log

# An M3 and an M8 wire across the sensor and a cell moved into its halo
define layout_fault_tcl
read_db $$::env(FAULT_SOURCE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set sensor [lindex [lmap inst [$$block getInsts] {expr {[[$$inst getMaster] getName] eq "thermal_droop_sensor" ? $$inst : [continue]}}] 0]
set box [$$sensor getBBox]
set y [expr {([$$box yMin] + [$$box yMax]) / 2}]

set net [[$$block findBTerm res_valid] getNet]
set wire [$$net getWire]
if {$$wire ne "NULL"} {
  odb::dbWire_destroy $$wire
}
set encoder [odb::dbWireEncoder]
$$encoder begin [odb::dbWire_create $$net]
$$encoder newPath [$$tech findLayer M3] ROUTED
$$encoder addPoint [$$box xMin] $$y
$$encoder addPoint [$$box xMax] $$y
$$encoder newPath [$$tech findLayer M8] ROUTED
$$encoder addPoint [$$box xMin] [expr {$$y + 4000}]
$$encoder addPoint [$$box xMax] [expr {$$y + 4000}]
$$encoder end

set cell [[lindex [$$net getITerms] 0] getInst]
$$cell setLocation [expr {[$$box xMax] + 1000}] [$$box yMin]
puts "moved [$$cell getName] to 1 um east of the sensor, wires on M3 and M8 across it on [$$net getName]"
write_db $$::env(FAULT_OUT)
endef

layout-check-bad: | $(CHECKS_BUILD)/faults
	$(file > $(CHECKS_BUILD)/faults/layout_fault.tcl,$(layout_fault_tcl))
	FAULT_SOURCE=$(FLOW_BUILD)/3_place.odb FAULT_OUT=$(CHECKS_BUILD)/faults/layout_fault.odb \
	  openroad -exit -no_init $(CHECKS_BUILD)/faults/layout_fault.tcl > $(CHECKS_BUILD)/faults/layout_fault.log 2>&1
	@grep '^moved' $(CHECKS_BUILD)/faults/layout_fault.log
	! $(call layout_check,$(CHECKS_BUILD)/faults/layout_fault.odb) > $(CHECKS_BUILD)/faults/layout_check.log 2>&1
	@grep '^FAIL' $(CHECKS_BUILD)/faults/layout_check.log
	@grep -q 'FAIL sensor/signal_free' $(CHECKS_BUILD)/faults/layout_check.log
	@grep -q 'FAIL keepout/sensor_halo' $(CHECKS_BUILD)/faults/layout_check.log
	@grep -q 'FAIL routing/top_layer' $(CHECKS_BUILD)/faults/layout_check.log
	sed -e 's/^set sizing_cell_area .*/set sizing_cell_area 12940.2/' -e 's/^set place_density .*/set place_density 0.55/' \
	  flow/settings.tcl > $(CHECKS_BUILD)/faults/settings.tcl
	! FLOW_SETTINGS=$(CHECKS_BUILD)/faults/settings.tcl $(call layout_check,$(FLOW_BUILD)/3_place.odb) \
	  > $(CHECKS_BUILD)/faults/settings_check.log 2>&1
	@grep '^FAIL' $(CHECKS_BUILD)/faults/settings_check.log
	@grep -q 'FAIL floorplan/utilization' $(CHECKS_BUILD)/faults/settings_check.log
	@grep -q 'FAIL floorplan/fill' $(CHECKS_BUILD)/faults/settings_check.log

# The placed database has no clock trees, so every register hangs on the root nets
clock-slew-bad: | $(CHECKS_BUILD)/faults
	! $(call clock_slew,$(FLOW_BUILD)/3_place.odb,func,SS,placement,$(CHECKS_BUILD)/faults/clock_slew.txt) \
	  > $(CHECKS_BUILD)/faults/clock_slew.log 2>&1
	@grep '^clock slew' $(CHECKS_BUILD)/faults/clock_slew.log
	@grep -q 'pins over' $(CHECKS_BUILD)/faults/clock_slew.log
