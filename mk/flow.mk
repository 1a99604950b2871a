PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_LIB_DIR := build/lib
FLOW_SCRIPTS := flow/scripts
# Threads are pinned for each level, so that a run repeats exactly. The partitions take six each, as
# they are built side by side; the top, which is built after them with nothing beside it in
# `make signoff`, takes twelve.
export FLOW_THREADS := 6
FLOW_THREADS_scheduler_top := 12
OPENROAD := openroad -no_init -exit
YOSYS := yosys -q
PYTHON_EXE ?= python3

FLOW_LEVELS := queue_tile retire_unit scheduler_top
FLOW_STAGES := synth floorplan pdn scan_swap global_place scan_stitch place cts global_route route eco final gds views picture

export PLATFORM_DIR
export TMPDIR := /tmp

.PHONY: ci-flow flow-libs FORCE
FORCE:

# RUN-TIME LIBERTY
# Yosys, ABC and OpenSTA read plain text, so the kit's compressed files are unpacked once.
FLOW_LIB_STAMP := $(FLOW_LIB_DIR)/.unpacked
flow-libs: $(FLOW_LIB_STAMP)
$(FLOW_LIB_STAMP):
	mkdir -p $(FLOW_LIB_DIR)
	for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_nldm_2*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) zcat $$lib > $(FLOW_LIB_DIR)/$$name ;; *) cp $$lib $(FLOW_LIB_DIR)/$$name ;; esac; \
	done
	touch $@

# CONTENT STAMPS
# A stage depends on a stamp holding the checksums of its inputs. The stamp is rewritten only when a
# checksum changes, so a stage is redone when the content of an input changes, not its time.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

design_json = $(or $(DESIGN_JSON_$(1)),designs/$(1).json)
design_files = $(wildcard $(shell python3 -c "import json; print(' '.join(json.load(open('$(call design_json,$(1))'))['files']))" 2>/dev/null))
flow_sdc = $(or $(SDC_$(1)),$(firstword $(wildcard flow/sdc/$(1).flow.sdc flow/sdc/$(1).func.sdc)),flow/sdc/$(1).flow.sdc)
sdc_files = $(wildcard flow/sdc/$(1).*.sdc) $(call flow_sdc,$(1))
# The flow reads its own SDC, which takes the functional and common ones; the other modes' files serve
# sign-off and the views only.
flow_sdc_files = $(sort $(call flow_sdc,$(1)) $(wildcard flow/sdc/$(1).func.sdc flow/sdc/$(1).common.sdc))

# PER-LEVEL RULES
define level_rules
$(1)_DIR := build/$(1)
$(1)_ENV := FLOW_THREADS=$(or $(FLOW_THREADS_$(1)),$(FLOW_THREADS)) LEVEL=$(1) BUILD_DIR=build/$(1) LIB_DIR=$(FLOW_LIB_DIR) SCRIPTS_DIR=$(FLOW_SCRIPTS) \
            DESIGN_JSON=$(call design_json,$(1)) SDC_FILE=$(call flow_sdc,$(1))
$(1)_COMMON := $(FLOW_SCRIPTS)/libraries.tcl $(FLOW_SCRIPTS)/load.tcl flow/$(1)/config.tcl

.PHONY: $(addprefix $(1)-,$(FLOW_STAGES)) $(1)-clean $(1)-final-picture

build/$(1)/stamps/synth.sha: FORCE
	$$(call content_stamp,$(call design_json,$(1)) $$(call design_files,$(1)) $(FLOW_SCRIPTS)/synth.tcl $$($(1)_COMMON))
build/$(1)/stamps/sdc.sha: FORCE
	$$(call content_stamp,$$(call sdc_files,$(1)))
build/$(1)/stamps/flow_sdc.sha: FORCE
	$$(call content_stamp,$$(call flow_sdc_files,$(1)))
build/$(1)/stamps/%.sha: FORCE
	$$(call content_stamp,$(FLOW_SCRIPTS)/$$*.tcl $$($(1)_COMMON))

build/$(1)/1_synth.v: build/$(1)/stamps/synth.sha $(FLOW_LIB_STAMP)
	mkdir -p build/$(1)/reports build/$(1)/logs
	$$($(1)_ENV) $(YOSYS) -l build/$(1)/logs/1_synth.log -c $(FLOW_SCRIPTS)/synth.tcl

build/$(1)/2_floorplan.odb: build/$(1)/1_synth.v build/$(1)/stamps/floorplan.sha build/$(1)/stamps/flow_sdc.sha \
                             $(if $(filter scheduler_top,$(1)),$(PARTITION_VIEWS))
	$$($(1)_ENV) $(OPENROAD) -log build/$(1)/logs/2_floorplan.log $(FLOW_SCRIPTS)/floorplan.tcl

build/$(1)/3_pdn.odb: build/$(1)/2_floorplan.odb build/$(1)/stamps/pdn.sha
	$$($(1)_ENV) $(OPENROAD) -log build/$(1)/logs/3_pdn.log $(FLOW_SCRIPTS)/pdn.tcl

build/$(1)/4_scan_swap.odb: build/$(1)/3_pdn.odb build/$(1)/stamps/scan_swap.sha
	$$($(1)_ENV) $(OPENROAD) -log build/$(1)/logs/4_scan_swap.log $(FLOW_SCRIPTS)/scan_swap.tcl

build/$(1)/5_global_place.odb: build/$(1)/4_scan_swap.odb build/$(1)/stamps/global_place.sha
	$$($(1)_ENV) $(OPENROAD) -log build/$(1)/logs/5_global_place.log $(FLOW_SCRIPTS)/global_place.tcl

build/$(1)/6_scan_stitch.odb: build/$(1)/5_global_place.odb build/$(1)/stamps/scan_stitch.sha
	$$($(1)_ENV) $(OPENROAD) -log build/$(1)/logs/6_scan_stitch.log $(FLOW_SCRIPTS)/scan_stitch.tcl

# At a level with hardened blocks, their clock pins leave the clock nets before the tree is built, and
# the tree stage drives them by chains of their own, balanced against the registers' tree.
build/$(1)/7_place.odb: build/$(1)/6_scan_stitch.odb build/$(1)/stamps/place.sha \
                         $(if $(filter scheduler_top,$(1)),build/$(1)/stamps/clock_prep.sha)
	$$($(1)_ENV) $(OPENROAD) -log build/$(1)/logs/7_place.log $(FLOW_SCRIPTS)/place.tcl
	$$($(1)_ENV) STAGE=7_place $(OPENROAD) -log build/$(1)/logs/7_report.log $(FLOW_SCRIPTS)/report.tcl
	$(if $(filter scheduler_top,$(1)),$$($(1)_ENV) $(OPENROAD) -log build/$(1)/logs/7_clock_prep.log $(FLOW_SCRIPTS)/clock_prep.tcl)

build/$(1)/$(1).png: build/$(1)/7_place.odb $(FLOW_SCRIPTS)/picture.tcl
	$$($(1)_ENV) STAGE=7_place QT_QPA_PLATFORM=offscreen $(OPENROAD) -log build/$(1)/logs/picture.log $(FLOW_SCRIPTS)/picture.tcl
build/$(1)/$(1)_final.png: build/$(1)/final.odb $(FLOW_SCRIPTS)/picture.tcl
	$$($(1)_ENV) STAGE=final PICTURE_PIXELS=1000 PICTURE_NAME=$(1)_final QT_QPA_PLATFORM=offscreen $(OPENROAD) \
	  -log build/$(1)/logs/picture_final.log $(FLOW_SCRIPTS)/picture.tcl

build/$(1)/8_cts.odb: build/$(1)/7_place.odb build/$(1)/stamps/cts.sha build/$(1)/stamps/flow_sdc.sha \
                       $(if $(filter scheduler_top,$(1)),build/$(1)/stamps/clock_balance.sha $(PARTITION_VIEWS))
	$$($(1)_ENV) $(OPENROAD) -log build/$(1)/logs/8_cts.log $(FLOW_SCRIPTS)/cts.tcl
	$(if $(filter scheduler_top,$(1)),$$($(1)_ENV) $(OPENROAD) -log build/$(1)/logs/8_clock_balance.log $(FLOW_SCRIPTS)/clock_balance.tcl)
	$$($(1)_ENV) STAGE=8_cts $(OPENROAD) -log build/$(1)/logs/8_report.log $(FLOW_SCRIPTS)/report.tcl

build/$(1)/9_global_route.odb: build/$(1)/8_cts.odb build/$(1)/stamps/global_route.sha
	$$($(1)_ENV) $(OPENROAD) -log build/$(1)/logs/9_global_route.log $(FLOW_SCRIPTS)/global_route.tcl
	$$($(1)_ENV) STAGE=9_global_route $(OPENROAD) -log build/$(1)/logs/9_report.log $(FLOW_SCRIPTS)/report.tcl

build/$(1)/10_route.odb: build/$(1)/9_global_route.odb build/$(1)/stamps/route.sha
	$$($(1)_ENV) $(OPENROAD) -log build/$(1)/logs/10_route.log $(FLOW_SCRIPTS)/route.tcl

# ECO
# The last setup, hold and slew misses are repaired on the routed database, against its own extracted
# parasitics, and only the changed nets are routed again.
build/$(1)/stamps/eco.sha: FORCE
	$$(call content_stamp,$(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_procs.tcl $$($(1)_COMMON) \
	  $(if $(filter scheduler_top,$(1)),$(FLOW_SCRIPTS)/eco_balance.tcl $(FLOW_SCRIPTS)/flop_insertion.tcl))
# An attempt that ends with code 3 stopped on a pin without an access point and listed the nets to free;
# the next starts again from the routed database.
# At the top, the first round balances the clock against the partitions' routed netlists (their views).
build/$(1)/10_eco.odb: build/$(1)/10_route.odb build/$(1)/stamps/eco.sha build/$(1)/stamps/flow_sdc.sha \
                       $(if $(filter scheduler_top,$(1)),$(PARTITION_STREAMS))
	rm -f build/$(1)/reports/10_eco_access_nets.txt
	for attempt in 1 2 3 4; do \
	  $$($(1)_ENV) $(OPENROAD) -log build/$(1)/logs/10_eco_$$$$attempt.log $(FLOW_SCRIPTS)/eco.tcl; \
	  status=$$$$?; \
	  if [ $$$$status -ne 3 ]; then exit $$$$status; fi; \
	done; \
	echo "eco: four attempts stopped on pin access"; exit 1

build/$(1)/final.odb: build/$(1)/10_eco.odb build/$(1)/stamps/final.sha
	$$($(1)_ENV) $(OPENROAD) -log build/$(1)/logs/11_final.log $(FLOW_SCRIPTS)/final.tcl
	$$($(1)_ENV) STAGE=final $(OPENROAD) -log build/$(1)/logs/11_report.log $(FLOW_SCRIPTS)/report.tcl

# The stream merges the routed DEF with the cells' layouts and the partitions' own streams. The
# SRAM models have no layout, so their cells stay empty.
build/$(1)/final.gds: build/$(1)/final.odb $(if $(filter scheduler_top,$(1)),$(PARTITION_STREAMS))
	mkdir -p build/$(1)/objects
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef build/$(1)/objects/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output build/$(1)/objects/klayout.lyt --reference-dir build/$(1) \
	  --lef-files build/$(1)/objects/klayout_tech.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	    $(if $(filter scheduler_top,$(1)),$(PARTITION_VIEWS))
	GDS_ALLOW_EMPTY='fakeregfile.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(1) \
	  -rd in_def=build/$(1)/final.def -rd seal_file= -rd layer_map= -rd out_file=build/$(1)/final.gds \
	  -rd tech_file=build/$(1)/objects/klayout.lyt \
	  -rd in_files="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) $(if $(filter scheduler_top,$(1)),$(PARTITION_STREAMS))" \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/12_gds.log 2>&1 || (tail -20 build/$(1)/logs/12_gds.log; exit 1)

# HAND-OFF VIEWS
# Each Liberty view is written in a session of its own with one corner loaded, from a copy of the
# constraints without driving cells, on the routed and extracted database.
build/$(1)/views/$(1).lef: build/$(1)/final.odb build/$(1)/stamps/abstract.sha build/$(1)/stamps/sdc.sha
	mkdir -p build/$(1)/views/sdc
	for sdc in flow/sdc/$(1).*.sdc; do grep -v set_driving_cell $$$$sdc > build/$(1)/views/sdc/$$$$(basename $$$$sdc); done
	cp flow/sdc/$(1).*.sdc build/$(1)/views/
	$$($(1)_ENV) VIEW_CORNER=ss $(OPENROAD) -log build/$(1)/logs/views_ss.log $(FLOW_SCRIPTS)/abstract.tcl
	$$($(1)_ENV) VIEW_CORNER=ff $(OPENROAD) -log build/$(1)/logs/views_ff.log $(FLOW_SCRIPTS)/abstract.tcl
	$$($(1)_ENV) VIEW_CORNER=tt $(OPENROAD) -log build/$(1)/logs/views_tt.log $(FLOW_SCRIPTS)/abstract.tcl
build/$(1)/views/$(1)_ss.lib build/$(1)/views/$(1)_ff.lib build/$(1)/views/$(1)_tt.lib: build/$(1)/views/$(1).lef
build/$(1)/views/$(1).gds: build/$(1)/final.gds
	mkdir -p build/$(1)/views
	cp build/$(1)/final.gds $$@
	cp build/$(1)/final.v build/$(1)/views/$(1).v
	cp build/$(1)/final.spef build/$(1)/views/$(1).spef

$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-pdn: build/$(1)/3_pdn.odb
$(1)-scan_swap: build/$(1)/4_scan_swap.odb
$(1)-global_place: build/$(1)/5_global_place.odb
$(1)-scan_stitch: build/$(1)/6_scan_stitch.odb
$(1)-place: build/$(1)/7_place.odb build/$(1)/$(1).png
$(1)-cts: build/$(1)/8_cts.odb
$(1)-global_route: build/$(1)/9_global_route.odb
$(1)-route: build/$(1)/10_route.odb
$(1)-eco: build/$(1)/10_eco.odb
$(1)-final: build/$(1)/final.odb
$(1)-gds: build/$(1)/final.gds
$(1)-views: build/$(1)/views/$(1).lef build/$(1)/views/$(1).gds
$(1)-picture: build/$(1)/$(1).png
$(1)-final-picture: build/$(1)/$(1)_final.png
$(1)-clean:
	rm -rf build/$(1)
endef

PARTITION_VIEWS := $(foreach level,queue_tile retire_unit,build/$(level)/views/$(level).lef)
PARTITION_STREAMS := $(foreach level,queue_tile retire_unit,build/$(level)/views/$(level).gds)

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

# CI
# The main partition through global placement and scan stitching, with the checks that must hold
# before routing. The scan inputs are open until the chains are stitched, so the checks read that stage.
ci-flow: build/queue_tile/6_scan_stitch.odb
	LEVEL=queue_tile BUILD_DIR=build/queue_tile LIB_DIR=$(FLOW_LIB_DIR) SCRIPTS_DIR=$(FLOW_SCRIPTS) \
	  SDC_FILE=$(call flow_sdc,queue_tile) STAGE=6_scan_stitch \
	  $(OPENROAD) -log build/queue_tile/logs/ci_checks.log $(FLOW_SCRIPTS)/checks.tcl

# BUMPS
# The top's supply sources for sign-off, generated from its power grid and committed.
.PHONY: bumps
bumps: build/scheduler_top/3_pdn.odb
	LEVEL=scheduler_top BUILD_DIR=build/scheduler_top LIB_DIR=$(FLOW_LIB_DIR) SCRIPTS_DIR=$(FLOW_SCRIPTS) \
	  BUMPS_FILE=signoff/scheduler_top.bumps.toml $(OPENROAD) -log build/scheduler_top/logs/bumps.log $(FLOW_SCRIPTS)/bumps.tcl

# BUS PICTURE
# The completion buses alone, their wires by layer and their repeaters, drawn from the top's final DEF.
build/scheduler_top/scheduler_top_buses.png: build/scheduler_top/final.def flow/scripts/bus_picture.py
	$(PYTHON_EXE) flow/scripts/bus_picture.py $< $@ 1000
scheduler_top-buses: build/scheduler_top/scheduler_top_buses.png
.PHONY: scheduler_top-buses
