# margao-etm build

THREADS ?= 8
FD_TAPS ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

SHELL := /bin/bash
.DELETE_ON_ERROR:

FLOW := build/flow
LOGS := $(FLOW)/logs
ECO_SOURCE ?= build/eco/src
ECO_FLOW ?= build/eco/flow
ECO_PATCH := eco/events.patch
ECO_COPIED := rtl tb model tests models flow constraints design.json
ECO_LOGS := $(ECO_FLOW)/logs
OPENROAD := openroad -no_init -exit
export THREADS FD_TAPS

SETTINGS := flow/settings.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc)

.PHONY: synth floorplan pdn place check-floorplan clean-flow ci model-check bench-check early-check check-reset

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
	$(2) 2>&1 | tee $(LOGS)/$(1).log | grep --line-buffered -E "^(synth|floorplan|scan|pdn|place|constraints|image|cts|clock|grt|route|eco|final|gds):|Error|ERROR"; \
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
	diff -r -q --exclude='*.v' tests/cases build/vectors

# Run the testbench, coverage and mutants on the RTL
bench-check:
	signoff run signoff/margao_etm.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(THREADS)

# Judge the constraints and taps on the placed database
early-check: $(FLOW)/4_place.odb
	signoff run signoff/margao_etm.toml --early $(FLOW)/4_place.odb --out build/signoff/early -j $(THREADS)

# Check that every reset synchronizer is retimed twice, and that the check
# rejects a synchronizer with one retiming flop
check-reset: $(FLOW)/1_synth.v
	sta -no_init -exit scripts/check_reset_retiming.tcl
	! CHECK_NETLIST=tests/cases/reset_one_stage.v CHECK_TOP=reset_one_stage sta -no_init -exit scripts/check_reset_retiming.tcl

# Check the patched copy's model, vectors and bench
# The copy's model must reproduce its vectors, and its bench must pass on the patched RTL. Coverage and mutants of
# the patched RTL run in the ECO's full sign-off run.
.PHONY: eco-bench-check
eco-bench-check: $(ECO_SOURCE)/design.json
	cd $(ECO_SOURCE) && python3 model/test_etm_model.py
	rm -rf build/eco/vectors
	cd $(ECO_SOURCE) && python3 model/make_vectors.py ../vectors
	diff -r -q --exclude='*.v' $(ECO_SOURCE)/tests/cases build/eco/vectors
	signoff run signoff/margao_etm_eco.toml --only lock,design,bench --out build/signoff/eco_bench -j $(THREADS)
	signoff run signoff/margao_etm_eco.toml -D design_list=$(ECO_SOURCE)/design_locked.json -D bench_set=-locked \
	  --only design,bench --out build/signoff/eco_locked_bench -j $(THREADS)

# Continuous integration
ci: model-check bench-check eco-bench-check gate-check place check-floorplan check-reset early-check

# Back end
.PHONY: scan cts grt route eco final gds layout-image

scan: $(FLOW)/4_1_scan.odb
cts: $(FLOW)/4_2_cts.odb $(FLOW)/reports/4_2_cts_clock.rpt
grt: $(FLOW)/5_1_grt.odb
route: $(FLOW)/5_2_route.odb
eco: $(FLOW)/5_3_eco.odb
final: $(FLOW)/6_final.odb $(FLOW)/reports/6_final_clock.rpt
gds: $(FLOW)/6_final.gds
layout-image: $(FLOW)/reports/6_final.png

$(FLOW)/4_1_scan.odb: flow/scan_stitch.tcl flow/summary.tcl $(SETTINGS) $(CONSTRAINTS) $(FLOW)/4_place.odb
	$(call run_stage,4_1_scan,$(OPENROAD) flow/scan_stitch.tcl)

$(FLOW)/4_2_cts.odb: flow/cts.tcl flow/summary.tcl $(SETTINGS) $(CONSTRAINTS) $(FLOW)/4_1_scan.odb
	$(call run_stage,4_2_cts,$(OPENROAD) flow/cts.tcl)

$(FLOW)/reports/%_clock.rpt: flow/clock_report.tcl $(FLOW)/%.odb
	$(call run_stage,$*_clock,env CLOCK_STAGE=$* $(OPENROAD) flow/clock_report.tcl)

$(FLOW)/5_1_grt.odb: flow/global_route.tcl flow/summary.tcl $(SETTINGS) $(CONSTRAINTS) $(FLOW)/4_2_cts.odb
	$(call run_stage,5_1_grt,$(OPENROAD) flow/global_route.tcl)

$(FLOW)/5_2_route.odb: flow/detail_route.tcl flow/summary.tcl $(SETTINGS) $(CONSTRAINTS) $(FLOW)/5_1_grt.odb
	$(call run_stage,5_2_route,$(OPENROAD) flow/detail_route.tcl)

$(FLOW)/5_3_eco.odb: flow/eco.tcl flow/eco_swap.tcl flow/extract.tcl flow/summary.tcl $(SETTINGS) $(CONSTRAINTS) $(FLOW)/5_2_route.odb
	$(call run_stage,5_3_eco,$(OPENROAD) flow/eco.tcl)

$(FLOW)/6_final.odb: flow/final.tcl flow/summary.tcl $(SETTINGS) $(CONSTRAINTS) $(FLOW)/5_3_eco.odb
	$(call run_stage,6_final,$(OPENROAD) flow/final.tcl)

$(FLOW)/6_final.gds: flow/gds.py $(FLOW)/6_final.odb
	$(call run_stage,6_gds,klayout -zz -rd flow_home=$(FLOW_HOME) -rd build_dir=$(FLOW) -r flow/gds.py)

$(FLOW)/reports/6_final.png: flow/route_image.tcl $(FLOW)/6_final.odb
	$(call run_stage,6_final_image,env QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/route_image.tcl)

# Hand-off views
# They are built from the routed database in HANDOFF_SRC into HANDOFF_BUILD, and 'make handoff' copies them to handoff/.
.PHONY: handoff handoff-views

HANDOFF_SRC ?= $(FLOW)
HANDOFF_BUILD ?= build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_CASES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_TEXT := margao_etm.lef $(foreach corner,$(HANDOFF_CORNERS),margao_etm_$(corner).lib) \
  $(foreach case,$(HANDOFF_CASES),margao_etm_$(case).sdc)
HANDOFF_PACKED := margao_etm.gds.gz margao_etm.spef.gz margao_etm.v.gz margao_etm_pg.v.gz
HANDOFF_ENV := env HANDOFF_SRC=$(HANDOFF_SRC) HANDOFF_BUILD=$(HANDOFF_BUILD)

# Run a hand-off session with its log
define handoff_session
	@mkdir -p $(HANDOFF_BUILD)/logs
	@echo "handoff: $(1) started"
	@$(HANDOFF_ENV) $(2) 2>&1 | tee $(HANDOFF_BUILD)/logs/$(1).log | grep --line-buffered -E "^handoff:|Error|ERROR"; \
	exit $${PIPESTATUS[0]}
endef

handoff-views: $(addprefix $(HANDOFF_BUILD)/,$(HANDOFF_TEXT) $(HANDOFF_PACKED)) \
  $(foreach case,$(HANDOFF_CASES),$(HANDOFF_BUILD)/$(case).replayed)

# The release 1.1 views are kept in handoff/release_1_1, which the base configuration judges, and the ECO's in handoff/.
HANDOFF_DIR ?= handoff/release_1_1

handoff: handoff-views
	@mkdir -p $(HANDOFF_DIR)
	cp $(addprefix $(HANDOFF_BUILD)/,$(HANDOFF_TEXT) $(HANDOFF_PACKED)) $(HANDOFF_DIR)/

$(HANDOFF_BUILD)/margao_etm.lef $(HANDOFF_BUILD)/margao_etm.v $(HANDOFF_BUILD)/margao_etm_pg.v &: flow/handoff_views.tcl $(SETTINGS) $(HANDOFF_SRC)/6_final.odb
	$(call handoff_session,views,$(OPENROAD) flow/handoff_views.tcl)

# Resolve one mode's constraints at one corner, then replay them in a session of their own
$(HANDOFF_BUILD)/margao_etm_%.sdc: flow/handoff_sdc.tcl flow/handoff_slack.tcl $(SETTINGS) $(CONSTRAINTS) $(HANDOFF_SRC)/6_final.odb
	$(call handoff_session,sdc_$*,env HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/handoff_sdc.tcl)

$(HANDOFF_BUILD)/%.replayed: flow/handoff_check.tcl flow/handoff_slack.tcl $(HANDOFF_BUILD)/margao_etm_%.sdc
	$(call handoff_session,replay_$*,env HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/handoff_check.tcl)
	@touch $@

# Write the timing model of one corner from the functional constraints
$(HANDOFF_BUILD)/margao_etm_%.lib: flow/handoff_liberty.tcl $(HANDOFF_BUILD)/margao_etm_func_%.sdc
	$(call handoff_session,liberty_$*,env HANDOFF_CORNER=$* $(OPENROAD) flow/handoff_liberty.tcl)

# Pack the large views
# gzip -n leaves out the name and time, so a rebuild gives the same bytes. The SPEF is written with the final database.
$(HANDOFF_BUILD)/margao_etm.gds.gz: $(HANDOFF_SRC)/6_final.gds
	gzip -n -c $< > $@

$(HANDOFF_BUILD)/margao_etm.spef.gz: $(HANDOFF_SRC)/6_final.odb
	gzip -n -c $(HANDOFF_SRC)/6_final.spef > $@

$(HANDOFF_BUILD)/%.v.gz: $(HANDOFF_BUILD)/%.v
	gzip -n -c $< > $@

# Functional ECO: the EVENTS register on the routed release 1.1 block
# eco/events.patch applies to a copy of the sources in build/eco/src, which the frozen synthesis script maps from
# there as it maps the base. The ECO stages start from the base's final database and write build/eco/flow.
.PHONY: eco-source eco-synth eco-patch eco-place eco-route eco-final eco-gds eco-image eco-handoff-views eco-handoff

ECO_ENV := env ECO_DIR=$(ECO_FLOW) ECO_PATCH=$(ECO_FLOW)/patch.json

eco-source: $(ECO_SOURCE)/design.json
eco-synth: $(ECO_SOURCE)/build/flow/1_synth.v
eco-patch: $(ECO_FLOW)/patch.json
eco-place: $(ECO_FLOW)/eco_placed.odb
eco-route: $(ECO_FLOW)/eco_routed.odb
eco-final: $(ECO_FLOW)/6_final.odb
eco-gds: $(ECO_FLOW)/6_final.gds
eco-image: $(ECO_FLOW)/reports/6_final_eco.png

# Run an ECO stage with its log and runtime
define eco_stage
	@mkdir -p $(ECO_LOGS)
	@echo "eco: $(1) started"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(ECO_LOGS)/$(1).log | grep --line-buffered -E "^(synth|eco|gds|image):|Error|ERROR"; \
	status=$${PIPESTATUS[0]}; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(ECO_LOGS)/$(1).time; \
	echo "eco: $(1) took $$(cut -d' ' -f2 $(ECO_LOGS)/$(1).time) s, exit $$status"; \
	exit $$status
endef

# Copy and patch the sources
$(ECO_SOURCE)/design.json: $(ECO_PATCH) eco/copy_design.py $(shell git ls-files $(ECO_COPIED) 2>/dev/null)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --forward --no-backup-if-mismatch -s < $(ECO_PATCH)
	python3 eco/copy_design.py $(ECO_SOURCE)

# Synthesize the patched copy with the frozen script
$(ECO_SOURCE)/build/flow/1_synth.v: $(ECO_SOURCE)/design.json
	$(call eco_stage,1_synth,(cd $(ECO_SOURCE) && env RTL_FILES="$$(ls rtl/*.sv | sort | tr '\n' ' ')" yosys -q -l build_synth.log -c flow/synth.tcl))

# Compare the netlists and build the patch
$(ECO_FLOW)/patch.json: eco/eco_patch.py $(ECO_PATCH) $(FLOW)/6_final.odb $(ECO_SOURCE)/build/flow/1_synth.v
	$(call eco_stage,2_patch,openroad -python -no_init -exit eco/eco_patch.py $(FLOW)/6_final.odb \
	  $(ECO_SOURCE)/build/flow/1_synth.v $(ECO_PATCH) $(ECO_FLOW) \
	  $$(echo 'source flow/settings.tcl; puts [concat [kit_libs SS] [driver_libs SS] $$macro_libs]' | tclsh))
	@test -s $@

# Insert, place and repair the patch on the base
$(ECO_FLOW)/eco_placed.odb: eco/eco_place.tcl $(SETTINGS) $(CONSTRAINTS) $(ECO_FLOW)/patch.json $(FLOW)/6_final.odb
	$(call eco_stage,3_place,$(ECO_ENV) $(OPENROAD) eco/eco_place.tcl)
	@test -s $@

# Route the touched nets
$(ECO_FLOW)/eco_routed.odb: eco/eco_route.tcl eco/scratch_route.py eco/cleanup_route.py eco/splice_def.py eco/eco_read_routed.tcl \
  eco/check_markers.py eco/nets_over_cells.py $(SETTINGS) $(ECO_FLOW)/eco_placed.odb
	$(call eco_stage,3_route,$(ECO_ENV) $(OPENROAD) eco/eco_route.tcl)
	@test -s $@

# Write the final views, trace the chains and time the patched block
$(ECO_FLOW)/6_final.odb: eco/eco_final.tcl $(SETTINGS) $(CONSTRAINTS) $(ECO_FLOW)/eco_routed.odb
	$(call eco_stage,4_final,$(ECO_ENV) $(OPENROAD) eco/eco_final.tcl)
	@test -s $@

$(ECO_FLOW)/6_final.gds: flow/gds.py $(ECO_FLOW)/6_final.odb
	$(call eco_stage,5_gds,klayout -zz -rd flow_home=$(FLOW_HOME) -rd build_dir=$(ECO_FLOW) -r flow/gds.py)

$(ECO_FLOW)/reports/6_final_eco.png: eco/eco_image.tcl $(ECO_FLOW)/6_final.odb
	$(call eco_stage,6_image,env QT_QPA_PLATFORM=offscreen $(ECO_ENV) openroad -no_init -gui -exit eco/eco_image.tcl)

# Build the ECO database's hand-off views beside the base's
eco-handoff-views: $(ECO_FLOW)/6_final.gds
	$(MAKE) -j 4 handoff-views HANDOFF_SRC=$(ECO_FLOW) HANDOFF_BUILD=build/eco/handoff

eco-handoff: eco-handoff-views
	$(MAKE) handoff HANDOFF_SRC=$(ECO_FLOW) HANDOFF_BUILD=build/eco/handoff HANDOFF_DIR=handoff

# Own checks that sign-off does not make
# Every input of a check is a variable, whose default is the base build. own-checks-eco sets them to the ECO build.
.PHONY: xcheck-rtl xcheck-netlist scan-check loop-vt-check size-check own-checks own-checks-eco signoff

CHECK_DESIGN ?= design.json
CHECK_TB ?= tb
CHECK_MODELS ?= models
CHECK_RTL ?= rtl
CHECK_WORK ?=
CHECK_SOURCES = env CHECK_DESIGN=$(CHECK_DESIGN) CHECK_TB=$(CHECK_TB) CHECK_MODELS=$(CHECK_MODELS)$(if $(CHECK_WORK), CHECK_WORK=$(CHECK_WORK))

# Check the reset synchronizers of another netlist
# The target stands with the CI checks above, so only its netlist is set here.
RESET_NETLIST ?= $(FLOW)/1_synth.v
check-reset: export CHECK_NETLIST = $(RESET_NETLIST)
check-reset: $(RESET_NETLIST)

# Run the four-state reset simulation on the RTL and the synthesized netlist
XCHECK_NETLIST ?= $(FLOW)/1_synth.v

xcheck-rtl:
	$(CHECK_SOURCES) tclsh scripts/xcheck.tcl rtl

xcheck-netlist: $(XCHECK_NETLIST)
	$(CHECK_SOURCES) tclsh scripts/xcheck.tcl netlist $(XCHECK_NETLIST)

# Flush a pattern through every scan chain of the final netlist
SCAN_NETLIST ?= $(FLOW)/6_final.v
SCAN_CHAINS ?= $(FLOW)/reports/scan_chains.txt

scan-check:
	$(CHECK_SOURCES) tclsh scripts/scan_shift.tcl $(SCAN_NETLIST) $(SCAN_CHAINS)

# Report the modulator loop, the DWA pointer and the SLVT share of the routed database
LOOP_REPORT ?= runs/loop_report.rst

loop-vt-check:
	env CHECK_DB=$(or $(CHECK_DB),$(FLOW)/6_final.odb) CHECK_SPEF=$(or $(CHECK_SPEF),$(FLOW)/6_final.spef) \
	  CHECK_RTL=$(CHECK_RTL) CHECK_REPORT=$(LOOP_REPORT) timeout 1800 $(OPENROAD) scripts/check_loop_vt.tcl

# Count placed cells and the core utilization on the routed database
size-check:
	env CHECK_DB=$(or $(CHECK_DB),$(FLOW)/6_final.odb) timeout 600 $(OPENROAD) scripts/check_size.tcl

# Measure the envelope latency and the I/Q delay on the RTL and the final netlist, and write their record
# The netlist's commit defaults to the checkout's, which holds after make signoff has rebuilt it.
LATENCY_NETLIST ?= $(FLOW)/6_final.v
LATENCY_NETLIST_COMMIT ?= $(shell git rev-parse --short HEAD)
LATENCY_REPORT ?= runs/latency_alignment.rst
LATENCY_SOURCES = $(if $(filter-out design.json,$(CHECK_DESIGN)), CHECK_DESIGN=$(CHECK_DESIGN) CHECK_TB=$(CHECK_TB) \
  CHECK_MODELS=$(CHECK_MODELS) CHECK_WORK=$(CHECK_WORK) LATENCY_REPORT=$(LATENCY_REPORT))
.PHONY: latency-check
latency-check:
	$(CHECK_SOURCES) tclsh scripts/latency_check.tcl rtl
	$(CHECK_SOURCES) NETLIST_COMMIT="$(LATENCY_NETLIST_COMMIT)" tclsh scripts/latency_check.tcl netlist $(LATENCY_NETLIST)
	$(CHECK_SOURCES) LATENCY_COMMAND="make latency-check LATENCY_NETLIST=$(LATENCY_NETLIST) LATENCY_NETLIST_COMMIT='$(LATENCY_NETLIST_COMMIT)'$(LATENCY_SOURCES)" \
	  tclsh scripts/latency_check.tcl report $(LATENCY_REPORT)

# Run every bench entry with the clock gate monitors bound into etm_config and the SRAM wrappers
.PHONY: gate-check
gate-check:
	$(CHECK_SOURCES) tclsh scripts/gate_check.tcl

# Draw sign-off's drop map of both rails
IR_RUN ?= build/signoff/margao_etm
.PHONY: ir-map
ir-map:
	python3 scripts/ir_map.py $(IR_RUN)/ir/VDD.voltage.csv 0.7 $(FLOW)/6_final.def runs/ir_vdd.png
	python3 scripts/ir_map.py $(IR_RUN)/ir/VSS.voltage.csv 0 $(FLOW)/6_final.def runs/ir_vss.png

own-checks: check-reset xcheck-rtl xcheck-netlist scan-check loop-vt-check size-check latency-check gate-check

# Run the own checks on the ECO database and the patched copy of the sources
# The copy's design.json lists the copy's own paths. The ECO's loop and latency records are written beside the base's, which stay as they are.
own-checks-eco:
	$(MAKE) own-checks CHECK_DESIGN=$(ECO_SOURCE)/design.json CHECK_TB=$(ECO_SOURCE)/tb CHECK_MODELS=$(ECO_SOURCE)/models \
	  CHECK_RTL=$(ECO_SOURCE)/rtl CHECK_WORK=build/eco/own_checks \
	  RESET_NETLIST=$(ECO_SOURCE)/build/flow/1_synth.v XCHECK_NETLIST=$(ECO_SOURCE)/build/flow/1_synth.v \
	  SCAN_NETLIST=$(ECO_FLOW)/6_final.v SCAN_CHAINS=$(ECO_FLOW)/reports/scan_chains.txt \
	  CHECK_DB=$(ECO_FLOW)/6_final.odb CHECK_SPEF=$(ECO_FLOW)/6_final.spef LOOP_REPORT=runs/loop_report_eco.rst \
	  LATENCY_NETLIST=$(ECO_FLOW)/6_final.v LATENCY_REPORT=runs/latency_alignment_eco.rst

# Rebuild every result to GDS and the hand-off views, then run sign-off and the own checks
# The base's sign-off and own checks run beside the ECO stages, which start from the base's final database. The
# ECO's sign-off and own checks follow once its database and views exist. Each sign-off run records its figures in
# runs/signoff.csv under its own name, and the logs of the own checks go to each flow's log folder.
SIGNOFF_VERDICT = python3 -c "import json, sys; verdict = json.load(open('$(1)/report.json'))['verdict']; print('signoff: $(2)', verdict); sys.exit(verdict not in ('PASS', 'OPEN'))"

signoff: gds layout-image
	@mkdir -p $(ECO_LOGS)
	@$(MAKE) eco-gds eco-image eco-handoff-views > $(ECO_LOGS)/eco_stages.log 2>&1 & eco=$$!; \
	$(MAKE) handoff-views || exit 1; \
	$(MAKE) own-checks > $(LOGS)/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/margao_etm.toml --record --out build/signoff/margao_etm -j $(THREADS); \
	wait $$own; own_status=$$?; \
	echo "own checks: exit $$own_status, see $(LOGS)/own_checks.log"; \
	wait $$eco; eco_status=$$?; \
	echo "eco stages: exit $$eco_status, see $(ECO_LOGS)/eco_stages.log"; \
	test $$eco_status -eq 0 || exit 1; \
	$(MAKE) own-checks-eco > $(ECO_LOGS)/own_checks.log 2>&1 & own_eco=$$!; \
	signoff run signoff/margao_etm_eco.toml -D design_list=$(ECO_SOURCE)/design_locked.json -D bench_set=-locked \
	  --only design,gatesim --out build/signoff/eco_locked_gatesim -j 4 > $(ECO_LOGS)/locked_gatesim.log 2>&1 & locked=$$!; \
	signoff run signoff/margao_etm_eco.toml --record --out build/signoff/margao_etm_eco -j $(THREADS); \
	wait $$own_eco; own_eco_status=$$?; \
	echo "own checks on the ECO: exit $$own_eco_status, see $(ECO_LOGS)/own_checks.log"; \
	wait $$locked; locked_status=$$?; \
	echo "locked bench on the ECO netlist: exit $$locked_status, see $(ECO_LOGS)/locked_gatesim.log"; \
	$(call SIGNOFF_VERDICT,build/signoff/margao_etm,margao_etm) && \
	$(call SIGNOFF_VERDICT,build/signoff/margao_etm_eco,margao_etm_eco) && \
	test $$own_status -eq 0 -a $$locked_status -eq 0 && exit $$own_eco_status
