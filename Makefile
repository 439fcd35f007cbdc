# margao-etm build

THREADS ?= 8
FD_TAPS ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

SHELL := /bin/bash
.DELETE_ON_ERROR:

FLOW := build/flow
LOGS := $(FLOW)/logs
OPENROAD := openroad -no_init -exit
export THREADS FD_TAPS

SETTINGS := flow/settings.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc)

.PHONY: synth floorplan pdn place check-floorplan clean-flow ci model-check bench-check early-check

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
place: $(FLOW)/4_place.odb

# Run a stage with its log and runtime
# The progress lines of each script are echoed while the full log goes to build/flow/logs.
define run_stage
	@mkdir -p $(LOGS) $(FLOW)/reports
	@echo "flow: $(1) started"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(LOGS)/$(1).log | grep --line-buffered -E "^(synth|floorplan|scan|pdn|place|constraints|image):|Error|ERROR"; \
	status=$${PIPESTATUS[0]}; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(LOGS)/$(1).time; \
	echo "flow: $(1) took $$(cut -d' ' -f2 $(LOGS)/$(1).time) s, exit $$status"; \
	exit $$status
endef

# Rewrite the parameter file only when a value changes, so that synthesis reruns then
$(FLOW)/parameters: FORCE
	@mkdir -p $(FLOW)
	@echo "FD_TAPS=$(FD_TAPS)" | cmp -s - $@ || echo "FD_TAPS=$(FD_TAPS)" > $@

FORCE:

$(FLOW)/1_synth.v: flow/synth.tcl flow/abc_delay.script $(SETTINGS) $(RTL_FILES) $(FLOW)/parameters
	$(call run_stage,1_synth,env RTL_FILES="$(RTL_FILES)" yosys -q -l $(LOGS)/1_synth.yosys.log -c flow/synth.tcl)

$(FLOW)/2_floorplan.odb: flow/floorplan.tcl flow/scan_swap.tcl $(SETTINGS) $(CONSTRAINTS) $(FLOW)/1_synth.v
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW)/3_pdn.odb: flow/pdn.tcl $(SETTINGS) $(FLOW)/2_floorplan.odb
	$(call run_stage,3_pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW)/4_place.odb: flow/place.tcl flow/image.tcl $(SETTINGS) $(CONSTRAINTS) $(FLOW)/3_pdn.odb
	$(call run_stage,4_place,$(OPENROAD) flow/place.tcl)
	$(call run_stage,4_place_image,env QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/image.tcl)

check-floorplan: $(FLOW)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW)/parameters $(FLOW)/abc.constr $(FLOW)/1_synth.v $(FLOW)/2_* $(FLOW)/3_* $(FLOW)/4_* $(FLOW)/reports $(LOGS)

# Check the model and that the committed vectors are its output
model-check:
	python3 model/test_etm_model.py
	rm -rf build/vectors
	python3 model/make_vectors.py build/vectors
	diff -r -q tests/cases build/vectors

# Run the testbench, coverage and mutants on the RTL
bench-check:
	signoff run signoff/margao_etm.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(THREADS)

# Judge the constraints and taps on the placed database
early-check: $(FLOW)/4_place.odb
	signoff run signoff/margao_etm.toml --early $(FLOW)/4_place.odb --out build/signoff/early -j $(THREADS)

# Continuous integration
ci: model-check bench-check place check-floorplan early-check
