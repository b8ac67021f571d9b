# Hand-off of algenib_cls to chip integration, from the final database and the sign-off's extraction
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := ss tt ff
PYTHON_EXE ?= python3
upper = $(shell echo $(1) | tr a-z A-Z)

HANDOFF_VIEWS := $(HANDOFF_DIR)/algenib_cls.lef $(HANDOFF_DIR)/algenib_cls.v $(HANDOFF_DIR)/algenib_cls_pwr.v \
  $(HANDOFF_DIR)/algenib_cls_pin_order.csv
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/algenib_cls_$(corner).lib)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/algenib_cls_$(corner).spef)
HANDOFF_LATENCY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/timing/clock_latency_shift_$(corner).tsv)
HANDOFF_SENSOR := $(addprefix $(HANDOFF_DIR)/sensor/,thermal_droop_sensor.lef thermal_droop_sensor_ss.lib \
  thermal_droop_sensor_tt.lib thermal_droop_sensor_ff.lib thermal_droop_sensor.sv sensor_model_pkg.sv \
  thermal_droop_sensor_model.sv)
HANDOFF_SDC := $(HANDOFF_DIR)/sdc/func.sdc $(HANDOFF_DIR)/sdc/shift.sdc
HANDOFF_FILES := $(HANDOFF_DIR)/algenib_cls.gds $(HANDOFF_VIEWS) $(HANDOFF_MODELS) $(HANDOFF_SPEF) $(HANDOFF_SDC) \
  $(HANDOFF_LATENCY) $(HANDOFF_SENSOR)

.PHONY: handoff handoff-bad handoff-readback handoff-committed pin-order handoff-source
handoff: $(HANDOFF_FILES)
	$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF_DIR) $(FLOW_BUILD)
	$(MAKE) handoff-readback

# What the hand-off is made from. The flow's results are no prerequisites, so that make never
# starts the flow here; each stamp holds their hashes and changes only with their content.
HANDOFF_LAYOUT := $(addprefix $(FLOW_BUILD)/,6_final.odb 6_final.gds)
HANDOFF_EXTRACTION := $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_BUILD)/6_final_$(corner).spef)
define handoff_stamp
	@mkdir -p $(HANDOFF_DIR)
	@for file in $(1); do \
	  test -e $$file || { echo "handoff: $$file is missing; make signoff writes it"; exit 1; }; done
	@sha256sum $(1) > $@.new; cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef
$(HANDOFF_DIR)/layout.txt: handoff-source
	$(call handoff_stamp,$(HANDOFF_LAYOUT))
$(HANDOFF_DIR)/extraction.txt: handoff-source
	$(call handoff_stamp,$(HANDOFF_EXTRACTION))

# The views that are also committed, which need no extraction: the sign-off's rebuilt check
# compares them with views/
handoff-committed: $(HANDOFF_DIR)/algenib_cls_pin_order.csv $(filter %.lef %.lib,$(HANDOFF_SENSOR))

# Layout, copied; the SRAMs and the sensor have no GDS and stay empty cells
$(HANDOFF_DIR)/algenib_cls.gds: $(HANDOFF_DIR)/layout.txt
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_BUILD)/6_final.gds $@

# Abstract, netlists and pin order
$(HANDOFF_VIEWS) &: scripts/handoff_views.tcl scripts/pin_order.tcl $(HANDOFF_DIR)/layout.txt
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_DIR=$(HANDOFF_DIR) openroad -exit -no_init -threads 1 scripts/handoff_views.tcl > $(HANDOFF_DIR)/views.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/views.log; exit 1; }

# Parasitics: the sign-off's own extraction, which make signoff links into the flow's folder
$(HANDOFF_DIR)/spef/algenib_cls_%.spef: $(HANDOFF_DIR)/extraction.txt
	@mkdir -p $(HANDOFF_DIR)/spef
	ln -fL $(FLOW_BUILD)/6_final_$*.spef $@ 2>/dev/null || cp -L $(FLOW_BUILD)/6_final_$*.spef $@

# Timing model, clock latency and flat port slacks of each corner in func, one corner a session
$(HANDOFF_DIR)/algenib_cls_%.lib: $(HANDOFF_DIR)/spef/algenib_cls_%.spef $(HANDOFF_DIR)/layout.txt scripts/handoff_model.tcl \
  scripts/handoff_derate.py sdc/func.sdc
	@mkdir -p $(HANDOFF_DIR)/timing
	HANDOFF_MODE=func HANDOFF_CORNER=$(call upper,$*) HANDOFF_SPEF=$< HANDOFF_DIR=$(HANDOFF_DIR) \
	  openroad -exit -no_init -threads 1 scripts/handoff_model.tcl > $(HANDOFF_DIR)/timing/func_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/timing/func_$*.log; exit 1; }
	$(PYTHON_EXE) scripts/handoff_derate.py $(HANDOFF_DIR)/timing/algenib_cls_$*_nominal.lib \
	  $(HANDOFF_DIR)/timing/model_func_$*.tsv sdc/func.sdc $@

# Clock latency of scan_clk in shift
$(HANDOFF_DIR)/timing/clock_latency_shift_%.tsv: $(HANDOFF_DIR)/spef/algenib_cls_%.spef $(HANDOFF_DIR)/layout.txt \
  scripts/handoff_model.tcl sdc/shift.sdc
	@mkdir -p $(HANDOFF_DIR)/timing
	HANDOFF_MODE=shift HANDOFF_CORNER=$(call upper,$*) HANDOFF_SPEF=$< HANDOFF_DIR=$(HANDOFF_DIR) \
	  openroad -exit -no_init -threads 1 scripts/handoff_model.tcl > $(HANDOFF_DIR)/timing/shift_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/timing/shift_$*.log; exit 1; }

# Constraints as the sign-off reads them
$(HANDOFF_DIR)/sdc/%.sdc: sdc/%.sdc
	@mkdir -p $(HANDOFF_DIR)/sdc
	cp $< $@

# Sensor views, written again by their generator in the hand-off folder, and its models
$(filter %.lef %.lib,$(HANDOFF_SENSOR)) &: views/sensor_views.tcl
	@mkdir -p $(HANDOFF_DIR)/sensor
	cp views/sensor_views.tcl $(HANDOFF_DIR)/sensor/
	tclsh $(HANDOFF_DIR)/sensor/sensor_views.tcl
	rm $(HANDOFF_DIR)/sensor/sensor_views.tcl
$(HANDOFF_DIR)/sensor/thermal_droop_sensor.sv: rtl/thermal_droop_sensor.sv
	@mkdir -p $(HANDOFF_DIR)/sensor
	cp $< $@
$(HANDOFF_DIR)/sensor/%.sv: tb/%.sv
	@mkdir -p $(HANDOFF_DIR)/sensor
	cp $< $@

# Each view read back in its tool, and the models' port slacks against the netlist's within
# 5 ps; the netlist sessions run side by side, one thread each
handoff-readback:
	rm -rf $(HANDOFF_DIR)/readback; mkdir -p $(HANDOFF_DIR)/readback
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SIDE=lef openroad -exit -no_init -threads 1 scripts/handoff_readback.tcl \
	  > $(HANDOFF_DIR)/readback/lef.log 2>&1; status=$$?; grep '^readback\|^FAIL\|^Error\|^\[ERROR' $(HANDOFF_DIR)/readback/lef.log; \
	  test $$status -eq 0 && ! grep -q '^\[ERROR\|^Error' $(HANDOFF_DIR)/readback/lef.log
	status=0; sessions=; for corner in SS TT FF; do \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SIDE=flat HANDOFF_CORNER=$$corner sta -no_splash -exit scripts/handoff_readback.tcl \
	    > $(HANDOFF_DIR)/readback/flat_$$corner.log 2>&1 & sessions="$$sessions $$!"; \
	done; for session in $$sessions; do wait $$session || status=1; done; \
	for corner in SS TT FF; do \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SIDE=model HANDOFF_CORNER=$$corner sta -no_splash -exit scripts/handoff_readback.tcl \
	    > $(HANDOFF_DIR)/readback/model_$$corner.log 2>&1 || status=1; \
	done; grep -h '^readback\|^FAIL\|^Error' $(HANDOFF_DIR)/readback/flat_*.log $(HANDOFF_DIR)/readback/model_*.log; \
	  test $$status -eq 0
	$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_DIR)
	$(PYTHON_EXE) scripts/handoff_compare.py $(HANDOFF_DIR)

# The read-back on a copy of the hand-off with one bad view, which it must fail
handoff-bad:
	$(PYTHON_EXE) scripts/handoff_plant.py $(HANDOFF_DIR) $(HANDOFF_DIR)/planted
	if $(MAKE) handoff-readback HANDOFF_DIR=$(HANDOFF_DIR)/planted; then \
	  echo "handoff-bad: the read-back passed a planted bad view"; exit 1; fi
	@echo "handoff-bad: the read-back failed on the planted view, as it must"

# Committed pin order, from the flow's final database
pin-order:
	@test -e $(FLOW_BUILD)/6_final.odb || { echo "pin-order: $(FLOW_BUILD)/6_final.odb is missing"; exit 1; }
	PIN_ORDER=views/algenib_cls_pin_order.csv openroad -exit -no_init scripts/pin_order.tcl
