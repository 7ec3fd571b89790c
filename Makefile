# Eppingen-ECMP implementation

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT := build/kit
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LEVEL ?= ecmp_partition
LEVELS := ecmp_partition ecmp_top

export PLATFORM_DIR KIT
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

STAMP = $(PYTHON) flow/stamp.py
FLOW_LIBRARY := flow/lib/common.tcl flow/lib/scan.tcl
BACKEND_LIBRARY := $(FLOW_LIBRARY) flow/lib/backend.tcl
RTL_ecmp_partition = $(sort $(wildcard rtl/common/*.sv rtl/partition/*.sv))
RTL_ecmp_top = $(sort $(wildcard rtl/common/*.sv rtl/partition/*.sv rtl/top/*.sv))
ABSTRACT := build/ecmp_partition/abstract

.PHONY: all kit synth floorplan place abstract views images routed-images check-floorplan ci-flow check-final-netlists check-scan check-flat-timing check-clocks check-hold-buffers check-layout signoff handoff check-handoff FORCE
.DELETE_ON_ERROR:

all: place-ecmp_partition place-ecmp_top images

# Library set
$(KIT)/stamp: FORCE
	@$(STAMP) $@ flow/kit.py text:$(PLATFORM_DIR)

$(KIT)/ss.list: $(KIT)/stamp
	$(PYTHON) flow/kit.py $(PLATFORM_DIR) $(KIT)
	@touch $@

kit: $(KIT)/ss.list

# Stages of one level
define level_rules
build/$(1)/1_synth.stamp: $(KIT)/ss.list FORCE
	@$$(STAMP) $$@ flow/synth.tcl flow/$(1)/setup.tcl $(KIT)/ss.list $$(RTL_$(1))

build/$(1)/1_synth.v: build/$(1)/1_synth.stamp
	@mkdir -p build/$(1)/logs
	@rm -f $$@
	LEVEL=$(1) OUTPUT=$$@ $(YOSYS) -c flow/synth.tcl -l build/$(1)/logs/1_synth.log >/dev/null

build/$(1)/2_floorplan.stamp: build/$(1)/1_synth.v $(BLOCK_VIEWS_$(1)) FORCE
	@$$(STAMP) $$@ $$< $(BLOCK_VIEWS_$(1)) flow/floorplan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl constraints/$(1)/func.sdc $(FLOW_LIBRARY) $(KIT)/lef.list $(KIT)/ff.list

build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.stamp
	@rm -f $$@
	LEVEL=$(1) BUILD=build/$(1) $(OPENROAD) -no_init -exit flow/floorplan.tcl 2>&1 | tee build/$(1)/logs/2_floorplan.log
	@test -f $$@

build/$(1)/3_1_global_place.stamp: build/$(1)/2_floorplan.odb FORCE
	@$$(STAMP) $$@ $$< flow/global_place.tcl flow/$(1)/setup.tcl constraints/$(1)/func.sdc $(FLOW_LIBRARY)

build/$(1)/3_1_global_place.odb: build/$(1)/3_1_global_place.stamp
	@rm -f $$@
	LEVEL=$(1) BUILD=build/$(1) $(OPENROAD) -no_init -exit flow/global_place.tcl 2>&1 | tee build/$(1)/logs/3_1_global_place.log
	@test -f $$@

build/$(1)/3_place.stamp: build/$(1)/3_1_global_place.odb FORCE
	@$$(STAMP) $$@ $$< flow/detail_place.tcl flow/$(1)/setup.tcl constraints/$(1)/func.sdc $(FLOW_LIBRARY)

build/$(1)/3_place.odb: build/$(1)/3_place.stamp
	@rm -f $$@
	LEVEL=$(1) BUILD=build/$(1) $(OPENROAD) -no_init -exit flow/detail_place.tcl 2>&1 | tee build/$(1)/logs/3_place.log
	@test -f $$@

build/$(1)/4_cts.stamp: build/$(1)/3_place.odb FORCE
	@$$(STAMP) $$@ $$< flow/clock_tree.tcl flow/hold_corner.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1)/func.sdc $(BACKEND_LIBRARY)

build/$(1)/4_cts.odb: build/$(1)/4_cts.stamp
	@rm -f $$@
	LEVEL=$(1) BUILD=build/$(1) $(OPENROAD) -no_init -exit flow/clock_tree.tcl 2>&1 | tee build/$(1)/logs/4_cts.log
	@test -f $$@

build/$(1)/5_1_grt.stamp: build/$(1)/4_cts.odb FORCE
	@$$(STAMP) $$@ $$< flow/global_route.tcl flow/$(1)/setup.tcl $(wildcard flow/$(1)/route.tcl) constraints/$(1)/func.sdc $(BACKEND_LIBRARY)

build/$(1)/5_1_grt.odb: build/$(1)/5_1_grt.stamp
	@rm -f $$@
	LEVEL=$(1) BUILD=build/$(1) $(OPENROAD) -no_init -exit flow/global_route.tcl 2>&1 | tee build/$(1)/logs/5_1_grt.log
	@test -f $$@

build/$(1)/5_2_route.stamp: build/$(1)/5_1_grt.odb FORCE
	@$$(STAMP) $$@ $$< flow/detail_route.tcl flow/$(1)/setup.tcl $(BACKEND_LIBRARY)

build/$(1)/5_2_route.odb: build/$(1)/5_2_route.stamp
	@rm -f $$@
	LEVEL=$(1) BUILD=build/$(1) $(OPENROAD) -no_init -exit flow/detail_route.tcl 2>&1 | tee build/$(1)/logs/5_2_route.log
	@test -f $$@

build/$(1)/5_3_eco.stamp: build/$(1)/5_2_route.odb FORCE
	@$$(STAMP) $$@ $$< flow/eco.tcl flow/$(1)/setup.tcl constraints/$(1)/func.sdc $(BACKEND_LIBRARY) flow/lib/eco.tcl flow/lib/extract.tcl

build/$(1)/5_3_eco.odb: build/$(1)/5_3_eco.stamp
	@rm -f $$@
	LEVEL=$(1) BUILD=build/$(1) $(OPENROAD) -no_init -exit flow/eco.tcl 2>&1 | tee build/$(1)/logs/5_3_eco.log
	@test -f $$@

build/$(1)/6_final.stamp: build/$(1)/5_3_eco.odb FORCE
	@$$(STAMP) $$@ $$< flow/final.tcl flow/$(1)/setup.tcl constraints/$(1)/func.sdc $(BACKEND_LIBRARY)

build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/6_final.spef &: build/$(1)/6_final.stamp
	@rm -f build/$(1)/6_final.odb build/$(1)/6_final.spef
	LEVEL=$(1) BUILD=build/$(1) $(OPENROAD) -no_init -exit flow/final.tcl 2>&1 | tee build/$(1)/logs/6_final.log
	@test -f build/$(1)/6_final.spef

build/$(1)/6_final.gds: build/$(1)/6_final.def flow/stream_gds.py $(BLOCK_GDS_$(1))
	@rm -f $$@
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $$< --top $(1) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef @$(KIT)/lef.list $(addprefix --lef ,$(BLOCK_LEF_$(1))) --gds @$(KIT)/gds.list $(addprefix --gds ,$(BLOCK_GDS_$(1))) \
	    --allow-empty 'fake(ram|regfile)_.*' --output $$@ 2>&1 | tee build/$(1)/logs/6_final_gds.log

synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
global-place-$(1): build/$(1)/3_1_global_place.odb
place-$(1): build/$(1)/3_place.odb
cts-$(1): build/$(1)/4_cts.odb
grt-$(1): build/$(1)/5_1_grt.odb
route-$(1): build/$(1)/5_2_route.odb
final-$(1): build/$(1)/6_final.odb
gds-$(1): build/$(1)/6_final.gds
endef

VIEWS := build/ecmp_partition/views
BLOCK_VIEWS_ecmp_top := $(VIEWS)/ecmp_partition.lef $(VIEWS)/ecmp_partition_ss.lib $(VIEWS)/ecmp_partition_ff.lib $(VIEWS)/ecmp_partition_tt.lib
BLOCK_LEF_ecmp_top := $(VIEWS)/ecmp_partition.lef
BLOCK_GDS_ecmp_top := build/ecmp_partition/6_final.gds
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

synth: synth-$(LEVEL)
floorplan: floorplan-$(LEVEL)
place: place-$(LEVEL)

# Views of the placed partition for the top
$(ABSTRACT)/stamp: build/ecmp_partition/3_place.odb FORCE
	@$(STAMP) $@ $< flow/abstract.tcl flow/lib/views.tcl constraints/ecmp_partition/func.sdc $(FLOW_LIBRARY)

$(ABSTRACT)/ecmp_partition.lef $(ABSTRACT)/ecmp_partition_ss.lib $(ABSTRACT)/ecmp_partition_ff.lib $(ABSTRACT)/ecmp_partition_tt.lib &: $(ABSTRACT)/stamp
	@rm -f $(ABSTRACT)/*.lib $(ABSTRACT)/*.lef
	for corner in ss ff tt; do \
	    CORNER=$$corner LEVEL=ecmp_partition BUILD=build/ecmp_partition $(OPENROAD) -no_init -exit flow/abstract.tcl \
	        2>&1 | tee build/ecmp_partition/logs/abstract_$$corner.log || exit 1; \
	done
	@test -f $(ABSTRACT)/ecmp_partition_tt.lib

abstract: $(ABSTRACT)/ecmp_partition_ff.lib

# Views of the routed partition for the top, each corner in a session of its own
$(VIEWS)/stamp: build/ecmp_partition/6_final.odb build/ecmp_partition/6_final.spef FORCE
	@$(STAMP) $@ build/ecmp_partition/6_final.odb build/ecmp_partition/6_final.spef flow/views.tcl flow/lib/views.tcl constraints/ecmp_partition/func.sdc $(BACKEND_LIBRARY)

$(VIEWS)/ecmp_partition.lef $(VIEWS)/ecmp_partition_ss.lib $(VIEWS)/ecmp_partition_ff.lib $(VIEWS)/ecmp_partition_tt.lib &: $(VIEWS)/stamp
	@rm -f $(VIEWS)/*.lib $(VIEWS)/*.lef
	for corner in ss ff tt; do \
	    CORNER=$$corner LEVEL=ecmp_partition BUILD=build/ecmp_partition $(OPENROAD) -no_init -exit flow/views.tcl \
	        2>&1 | tee build/ecmp_partition/logs/views_$$corner.log || exit 1; \
	done
	@test -f $(VIEWS)/ecmp_partition_tt.lib

views: $(VIEWS)/ecmp_partition_tt.lib

# Hand-off views of both routed levels
HANDOFF ?= build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_TOP = $(HANDOFF)/ecmp_top
HANDOFF_VIEWS = $(foreach level,$(LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level),.gds .lef .v \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) _func.sdc _shift.sdc))

define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: build/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: build/$(1)/6_final.odb flow/handoff_netlist.tcl
	@mkdir -p $$(@D)/logs
	LEVEL=$(1) BUILD=build/$(1) OUTPUT=$$@ $(OPENROAD) -no_init -exit flow/handoff_netlist.tcl 2>&1 | tee $$(@D)/logs/netlist.log

# The kit has one extraction corner, so every corner gets the final extraction
$(HANDOFF)/$(1)/$(1)_%.spef: build/$(1)/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.sdc: constraints/$(1)/%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# The partition's abstract and models are those that the top is built on
$(HANDOFF)/ecmp_partition/ecmp_partition.lef: $(VIEWS)/ecmp_partition.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ecmp_partition/ecmp_partition_%.lib: $(VIEWS)/ecmp_partition_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The top's abstract and models, each corner in a session of its own with the partition's model of that corner
$(HANDOFF_TOP)/ecmp_top.lef $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/ecmp_top_%.lib) &: build/ecmp_top/6_final.odb \
        build/ecmp_top/6_final.spef $(HANDOFF_CORNERS:%=$(VIEWS)/ecmp_partition_%.lib) flow/handoff.tcl flow/lib/views.tcl \
        constraints/ecmp_top/func.sdc $(FLOW_LIBRARY)
	@mkdir -p $(HANDOFF_TOP)/logs
	@rm -f $(HANDOFF_TOP)/*.lib $(HANDOFF_TOP)/*.lef
	for corner in $(HANDOFF_CORNERS); do \
	    CORNER=$$corner LEVEL=ecmp_top BUILD=build/ecmp_top OUTPUT=$(HANDOFF_TOP) BLOCK_LIBS=$(VIEWS)/ecmp_partition_$$corner.lib \
	        $(OPENROAD) -no_init -exit flow/handoff.tcl 2>&1 | tee $(HANDOFF_TOP)/logs/timing_$$corner.log || exit 1; \
	done

handoff: $(HANDOFF_VIEWS)
	@$(MAKE) --no-print-directory check-handoff

check-handoff:
	@status=0; for view in $(HANDOFF_VIEWS); do \
	    if [ -s $$view ]; then printf 'handoff: %10d bytes %s\n' $$(stat -c %s $$view) $$view; \
	    else echo "handoff: missing or empty $$view"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "handoff: PASS, $(words $(HANDOFF_VIEWS)) views"; else echo "handoff: FAIL"; fi; \
	exit $$status

# Floorplan and scan targets of a placed level
check-floorplan: build/$(LEVEL)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --database $< --floorplan build/$(LEVEL)/2_floorplan.odb

# Layout pictures
images: doc/images/ecmp_partition_placed.png doc/images/ecmp_top_placed.png
routed-images: doc/images/ecmp_partition_routed.png doc/images/ecmp_top_routed.png

doc/images/%_routed.png: build/%/6_final.def flow/image.py
	$(KLAYOUT_PYTHON) flow/image.py $< $(KIT)/lef.list $@ $(if $(filter ecmp_top,$*),$(VIEWS)/ecmp_partition.lef)

doc/images/%_placed.png: build/%/3_place.odb flow/image.py
	BUILD=build/$* $(OPENROAD) -no_init -exit flow/export_def.tcl
	$(KLAYOUT_PYTHON) flow/image.py build/$*/3_place.def $(KIT)/lef.list $@ $(if $(filter ecmp_top,$*),$(BLOCK_LEF_ecmp_top))

# Partition through global placement, with its checks
ci-flow: build/ecmp_partition/3_1_global_place.odb
	LEVEL=ecmp_partition BUILD=build/ecmp_partition STAGE=3_1_global_place $(OPENROAD) -no_init -exit flow/check.tcl \
	    2>&1 | tee build/ecmp_partition/logs/ci_checks.log
	$(PYTHON) scripts/check_floorplan.py --level ecmp_partition --database build/ecmp_partition/3_1_global_place.odb \
	    --floorplan build/ecmp_partition/2_floorplan.odb

# Project checks
SIGNOFF ?= signoff
PYTEST ?= $(PYTHON) -m pytest
MACROS_ecmp_partition := 10
MACROS_ecmp_top := 6

check-reset:
	$(PYTHON) tests/four_state/run_four_state.py --work build/checks/four_state

check-reset-fault:
	! $(PYTHON) tests/four_state/run_four_state.py --work build/checks/four_state_fault --patch tests/faults/axi_bvalid_no_reset.patch

# Partition alone at the other accepted candidate counts
CHECKS ?= build/checks

check-candidates:
	status=0; for count in 2 3; do \
	    $(PYTHON) tests/candidates/run_candidates.py --candidates $$count --work $(CHECKS)/candidates_$$count || status=1; \
	done; exit $$status

check-netlist: build/$(LEVEL)/1_synth.v $(KIT)/ss.list
	$(PYTHON) scripts/check_netlist.py $< $(wildcard $(KIT)/*.list) --macros $(MACROS_$(LEVEL))

check-vt: build/$(LEVEL)/1_synth.v
	$(PYTHON) scripts/check_vt.py $<

# Landing checks, the README's test command
ci-signoff-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci/$*

ci-early: ci-flow build/ecmp_top/1_synth.v abstract
	$(SIGNOFF) run signoff/ecmp_partition.toml --early build/ecmp_partition/3_1_global_place.odb
	$(SIGNOFF) run signoff/ecmp_top.toml --early build/ecmp_top/1_synth.v -D partition_views=$(ABSTRACT)

test:
	$(PYTEST) -q tests
	$(MAKE) ci-signoff-ecmp_partition
	$(MAKE) ci-signoff-ecmp_top
	$(MAKE) ci-early
	$(MAKE) check-netlist LEVEL=ecmp_partition
	$(MAKE) check-netlist LEVEL=ecmp_top
	$(MAKE) check-vt LEVEL=ecmp_partition
	$(MAKE) check-reset
	$(MAKE) check-candidates

.PHONY: check-reset check-reset-fault check-candidates check-netlist check-vt ci-early test

# Project checks on the final layouts
FINAL_NETLISTS := build/ecmp_partition/6_final.v build/ecmp_top/6_final.v
FINAL_PARASITICS := build/ecmp_partition/6_final.spef build/ecmp_top/6_final.spef

check-scan: $(FINAL_NETLISTS)
	$(PYTHON) scripts/scan_shift.py --level ecmp_partition --netlist build/ecmp_partition/6_final.v
	$(PYTHON) scripts/scan_shift.py --level ecmp_top --netlist build/ecmp_top/6_final.v \
	    --partition-netlist build/ecmp_partition/6_final.v

check-final-netlists: $(FINAL_NETLISTS)
	status=0; \
	$(PYTHON) scripts/check_netlist.py build/ecmp_partition/6_final.v --macros $(MACROS_ecmp_partition) || status=1; \
	$(PYTHON) scripts/check_netlist.py build/ecmp_top/6_final.v --macros $(MACROS_ecmp_top) || status=1; \
	exit $$status

check-flat-timing: $(FINAL_NETLISTS) $(FINAL_PARASITICS)
	status=0; for mode in func shift; do for corner in ss ff; do \
	    MODE=$$mode CORNER=$$corner OUTPUT=build/flat_timing sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	        2>&1 | tee build/flat_timing_$${mode}_$$corner.log || status=1; \
	done; done; exit $$status

check-clocks: $(FINAL_NETLISTS) $(FINAL_PARASITICS)
	status=0; for level in $(LEVELS); do for corner in ss ff; do \
	    LEVEL=$$level CORNER=$$corner OUTPUT=build/clock_report sta -no_init -no_splash -exit scripts/clock_report.tcl \
	        2>&1 | tee build/clock_report_$${level}_$$corner.log || status=1; \
	done; done; exit $$status

# Hold buffers of each level against its release target, by stage where the cell reports count them
check-hold-buffers: $(FINAL_NETLISTS)
	status=0; for level in $(LEVELS); do \
	    $(PYTHON) scripts/hold_buffers.py --level $$level --netlist build/$$level/6_final.v || status=1; \
	done; exit $$status

check-layout: build/ecmp_partition/6_final.odb build/ecmp_top/6_final.odb
	status=0; for level in $(LEVELS); do \
	    $(PYTHON) scripts/check_floorplan.py --level $$level --database build/$$level/6_final.odb \
	        --floorplan build/$$level/2_floorplan.odb || status=1; \
	done; exit $$status

# Layout figures of the integration notes, from the finished build
.PHONY: integration-figures
integration-figures:
	$(PYTHON) scripts/integration_figures.py --build build --output build/integration_figures.txt --openroad $(OPENROAD)

# Every level to GDS, the sign-off runs and the project checks; outside CI
signoff: build/ecmp_partition/6_final.gds views build/ecmp_top/6_final.gds
	status=0; \
	$(SIGNOFF) run signoff/ecmp_partition.toml --out build/signoff/ecmp_partition || status=1; \
	$(SIGNOFF) run signoff/ecmp_top.toml --out build/signoff/ecmp_top || status=1; \
	$(MAKE) -k check-final-netlists check-scan check-flat-timing check-clocks check-hold-buffers check-layout || status=1; \
	exit $$status
