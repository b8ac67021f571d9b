# Constraints and flow: synthesis, scan, floorplan, power grid, placement, clock trees, routing, finish and early sign-off
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
NUM_CORES ?= 4
export FLOW_HOME FLOW_BUILD NUM_CORES

# Sources in design.json order; the clock gate and clock mux become kit cells
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
  | sed -e 's|rtl/clock_gate.sv|flow/cells/clock_gate.v|' -e 's|rtl/clock_mux.sv|flow/cells/clock_mux.v|')
endif
export RTL_FILES

SENSOR_VIEWS := views/thermal_droop_sensor.lef views/thermal_droop_sensor_ss.lib \
  views/thermal_droop_sensor_tt.lib views/thermal_droop_sensor_ff.lib
FLOW_TCL := flow/libraries.tcl flow/settings.tcl flow/ports.tcl flow/modes.tcl $(SENSOR_VIEWS)

# Each stage appends its wall time to stage_times.txt
define run_stage
	@mkdir -p $(FLOW_BUILD)
	@start=$$(date +%s); $(2) > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/stage_times.txt; tail -1 $(FLOW_BUILD)/stage_times.txt
endef

# Stages keyed on content
# Each stage's stamp holds the hashes of its scripts, constraints, sources and upstream
# database, with the thread count and tool versions. The stamp is rewritten only when that
# content changes, so a stage runs again when its inputs change and not when a new
# checkout gives the same files new dates.
STAMPS := $(FLOW_BUILD)/stamps
TOOL_VERSIONS = $(shell yosys -V 2>&1 | head -1); $(shell openroad -version 2>&1 | tail -1)
define stamp
	@mkdir -p $(STAMPS)
	@{ echo "threads $(NUM_CORES)"; echo "tools $(TOOL_VERSIONS)"; sha256sum $(sort $(1)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef
.PHONY: FORCE
FORCE:

# A stage that fails leaves no database behind
.DELETE_ON_ERROR:

.PHONY: views synth floorplan scan pdn place early floorplan-check picture

views: $(SENSOR_VIEWS)
$(STAMPS)/views: views/sensor_views.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(SENSOR_VIEWS) &: $(STAMPS)/views
	tclsh views/sensor_views.tcl

synth: $(FLOW_BUILD)/1_synth.v
$(STAMPS)/1_synth: design.json flow/synth.tcl flow/cells/clock_gate.v flow/cells/clock_mux.v $(RTL_FILES) $(SENSOR_VIEWS) FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(FLOW_BUILD)/1_synth.v: $(STAMPS)/1_synth
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)

floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
$(STAMPS)/2_1_floorplan: flow/floorplan.tcl $(FLOW_TCL) $(FLOW_BUILD)/1_synth.v FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(FLOW_BUILD)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan
	$(call run_stage,2_1_floorplan,openroad -exit -no_init -threads $(NUM_CORES) flow/floorplan.tcl)

scan: $(FLOW_BUILD)/2_2_scan.odb
$(STAMPS)/2_2_scan: flow/scan.tcl $(FLOW_TCL) $(FLOW_BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(FLOW_BUILD)/2_2_scan.odb: $(STAMPS)/2_2_scan
	$(call run_stage,2_2_scan,openroad -exit -no_init -threads $(NUM_CORES) flow/scan.tcl)

pdn: $(FLOW_BUILD)/2_3_pdn.odb
$(STAMPS)/2_3_pdn: flow/pdn.tcl $(FLOW_TCL) $(FLOW_BUILD)/2_2_scan.odb FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(FLOW_BUILD)/2_3_pdn.odb: $(STAMPS)/2_3_pdn
	$(call run_stage,2_3_pdn,openroad -exit -no_init -threads $(NUM_CORES) flow/pdn.tcl)

place: $(FLOW_BUILD)/3_place.odb
$(STAMPS)/3_place: flow/place.tcl flow/scan_stitch.tcl flow/shift_report.tcl flow/congestion.tcl $(FLOW_TCL) sdc/func.sdc sdc/shift.sdc  $(FLOW_BUILD)/2_3_pdn.odb FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(FLOW_BUILD)/3_place.odb: $(STAMPS)/3_place
	$(call run_stage,3_place,openroad -exit -no_init -threads $(NUM_CORES) flow/place.tcl)
	$(call run_stage,3_place_shift,openroad -exit -no_init -threads $(NUM_CORES) flow/shift_report.tcl)
	$(call run_stage,3_place_congestion,openroad -exit -no_init -threads $(NUM_CORES) flow/congestion.tcl)

# Constraints and taps of the placed design, in every mode and corner
early: $(FLOW_BUILD)/3_place.odb
	signoff run signoff/algenib_cls.toml -j $(NUM_CORES) --early $(FLOW_BUILD)/3_place.odb --out build/signoff-early

floorplan-check: $(FLOW_BUILD)/3_place.odb
	openroad -exit -no_init scripts/floorplan_check.tcl

# Placed layout with flip-flops coloured by unit, from the DEF that placement writes
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram_256x64.lef $(CURDIR)/views/thermal_droop_sensor.lef
picture: $(FLOW_BUILD)/3_place.odb
	klayout -b -r scripts/layout_picture.py -rd placed=$(FLOW_BUILD)/3_place.def \
	  -rd png=$(FLOW_BUILD)/3_place.png -rd lefs="$(PICTURE_LEFS)"

# Clock trees and repair at SS and FF, routing, fill and GDS
.PHONY: cts route eco finish
cts: $(FLOW_BUILD)/4_cts.odb
$(STAMPS)/4_cts: flow/cts.tcl flow/cts_shift.tcl flow/cts_check.tcl flow/corners.tcl $(FLOW_TCL) sdc/func.sdc sdc/shift.sdc  $(FLOW_BUILD)/3_place.odb FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(FLOW_BUILD)/4_cts.odb: $(STAMPS)/4_cts
	$(call run_stage,4_1_cts,openroad -exit -no_init -threads $(NUM_CORES) flow/cts.tcl)
	$(call run_stage,4_2_cts_shift,openroad -exit -no_init -threads $(NUM_CORES) flow/cts_shift.tcl)
	$(call run_stage,4_3_cts_check,openroad -exit -no_init -threads $(NUM_CORES) flow/cts_check.tcl)

route: $(FLOW_BUILD)/5_route.odb
$(STAMPS)/5_route: flow/grt_repair.tcl flow/route.tcl $(FLOW_TCL) sdc/func.sdc sdc/shift.sdc  $(FLOW_BUILD)/4_cts.odb FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(FLOW_BUILD)/5_route.odb: $(STAMPS)/5_route
	$(call run_stage,5_0_grt_repair,openroad -exit -no_init -threads $(NUM_CORES) flow/grt_repair.tcl)
	$(call run_stage,5_route,openroad -exit -no_init -threads $(NUM_CORES) flow/route.tcl)

# Timing ECO on the routed database, on a fresh extraction: two rounds of repairs,
# incremental global route of the changed nets and detailed route, each round judging the
# last one's routed result; then threshold swaps judged on the extraction itself, which
# change no wire; then the final timing.
eco: $(FLOW_BUILD)/5_eco.odb
$(STAMPS)/5_eco: flow/eco.tcl flow/eco_route.tcl flow/eco_vt.tcl flow/eco_report.tcl flow/extract.tcl  $(FLOW_TCL) sdc/func.sdc sdc/shift.sdc $(FLOW_BUILD)/5_route.odb FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(FLOW_BUILD)/5_eco.odb: $(STAMPS)/5_eco
	$(call run_stage,5_eco_1,ECO_ROUND=1 openroad -exit -no_init -threads $(NUM_CORES) flow/eco.tcl)
	$(call run_stage,5_eco_1_route,ECO_ROUND=1 openroad -exit -no_init -threads $(NUM_CORES) flow/eco_route.tcl)
	$(call run_stage,5_eco_2,ECO_ROUND=2 openroad -exit -no_init -threads $(NUM_CORES) flow/eco.tcl)
	$(call run_stage,5_eco_2_route,ECO_ROUND=2 openroad -exit -no_init -threads $(NUM_CORES) flow/eco_route.tcl)
	$(call run_stage,5_eco_vt,ECO_ROUND=2 openroad -exit -no_init -threads $(NUM_CORES) flow/eco_vt.tcl)
	$(call run_stage,5_eco_report,ECO_ROUND=2 openroad -exit -no_init -threads $(NUM_CORES) flow/eco_report.tcl)

# Clock ECO on the timing ECO's result, judged on its extraction: a clock pin over the
# clock-path limit less 5 ps gets a buffer at the middle of a long wire or a larger driver,
# then timing repair of the paths that this takes below 5 ps, routing of the changed nets
# (flow/eco_route.tcl as round 3) and the final timing. With no pin over, 5_eco.odb goes on.
.PHONY: eco-clock
eco-clock: $(FLOW_BUILD)/5_eco_clock.odb
$(STAMPS)/5_eco_clock: flow/eco_clock.tcl flow/eco_route.tcl flow/extract.tcl $(FLOW_TCL) sdc/func.sdc sdc/shift.sdc $(FLOW_BUILD)/5_eco.odb FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(FLOW_BUILD)/5_eco_clock.odb: $(STAMPS)/5_eco_clock
	$(call run_stage,5_eco_3,ECO_CLOCK_STEP=repair openroad -exit -no_init -threads $(NUM_CORES) flow/eco_clock.tcl)
	$(call run_stage,5_eco_3_route,if [ -e $(FLOW_BUILD)/5_eco_3_skipped ]; then cp $(FLOW_BUILD)/5_eco.odb $(FLOW_BUILD)/5_eco_3.odb; \
	  else ECO_ROUND=3 openroad -exit -no_init -threads $(NUM_CORES) flow/eco_route.tcl; fi)
	$(call run_stage,5_eco_clock_report,ECO_CLOCK_STEP=report openroad -exit -no_init -threads $(NUM_CORES) flow/eco_clock.tcl)

# GDS from the final DEF with the kit's cell GDS and layer map. The .lyt names its LEFs
# relative to the DEF's folder, so a copy is written there; the SRAMs and the sensor
# have no GDS of their own and stay empty.
KIT_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
finish: $(FLOW_BUILD)/6_final.gds
$(STAMPS)/6_final: flow/finish.tcl $(FLOW_TCL) $(FLOW_BUILD)/5_eco_clock.odb FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(FLOW_BUILD)/6_final.odb: $(STAMPS)/6_final
	$(call run_stage,6_final,openroad -exit -no_init -threads $(NUM_CORES) flow/finish.tcl)
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --lef-files $(PICTURE_LEFS) --reference-dir $(FLOW_BUILD)
	$(call run_stage,6_gds,GDS_ALLOW_EMPTY='fakeram.*|thermal_droop_sensor' klayout -zz -rd design_name=algenib_cls \
	  -rd in_def=$(FLOW_BUILD)/6_final.def -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(FLOW_BUILD)/6_final.gds -rd tech_file=$(FLOW_BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py)

# Pictures of the final run: the routing demand of the global route and the final layout
PYTHON_EXE ?= python3
.PHONY: congestion-map final-picture
congestion-map: $(FLOW_BUILD)/5_route.odb
	$(PYTHON_EXE) scripts/congestion_map.py $(FLOW_BUILD)/5_1_grt.guide $(FLOW_BUILD)/5_1_grt_congestion.png
final-picture: $(FLOW_BUILD)/6_final.odb
	klayout -b -r scripts/layout_picture.py -rd placed=$(FLOW_BUILD)/6_final.def \
	  -rd png=$(FLOW_BUILD)/6_final.png -rd lefs="$(PICTURE_LEFS)"

# Bump feed points for the configuration's [power] table, printed from the power grid
.PHONY: power-sources
power-sources: $(FLOW_BUILD)/2_3_pdn.odb
	@openroad -exit -no_init scripts/power_sources.tcl | sed -n '/^# Generated/,$$p'
