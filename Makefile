# Alor-TRK physical design

NUM_THREADS ?= 4
ECO_THREADS := 12
BUILD ?= build
FLOW_DIR := $(CURDIR)/flow
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3

export FLOW_DIR NUM_THREADS
export TMPDIR := /tmp

rtl_files = $(if $(wildcard designs/$(1).json),$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))
BAND_RTL ?= $(call rtl_files,trk_band)
TOP_RTL ?= $(call rtl_files,trk_top)

BAND := $(BUILD)/trk_band
TOP := $(BUILD)/trk_top
BAND_ENV = BLOCK=trk_band BUILD_DIR=$(abspath $(BAND)) ABSTRACT_DIR=$(abspath $(BAND))/abstract
TOP_ENV = BLOCK=trk_top BUILD_DIR=$(abspath $(TOP)) ABSTRACT_DIR=$(abspath $(BAND))/abstract

run_openroad = $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) -log $(1)/logs/$(2).log $(FLOW_DIR)/common/$(3).tcl > /dev/null
run_top_openroad = $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) -log $(TOP)/logs/$(1).log $(FLOW_DIR)/trk_top/$(2).tcl > /dev/null

.PHONY: ci test-model bench-band bench-top early-band early-top own-checks synth-band floorplan-band gplace-band place-band abstract-band cts-band grt-band route-band final-band gds-band layout-band pictures-band \
        synth-top floorplan-top gplace-top place-top cts-top grt-top route-top gds-top picture-top picture-count signoff handoff final-checks check-em-top \
        check-floorplan check-floorplan-band check-floorplan-top check-em-band ci-flow clean-band clean-top

synth-band: $(BAND)/1_synth.v
floorplan-band: $(BAND)/2_floorplan.odb
gplace-band: $(BAND)/3_gplace.odb
place-band: $(BAND)/4_place.odb
cts-band: $(BAND)/5_cts.odb
grt-band: $(BAND)/6_1_grt.odb
route-band: $(BAND)/6_2_route.odb
final-band: $(BAND)/6_final.odb
gds-band: $(BAND)/6_final.gds
layout-band: gds-band abstract-band
abstract-band: $(BAND)/abstract/trk_band.lef

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
gplace-top: $(TOP)/3_gplace.odb
place-top: $(TOP)/4_place.odb
cts-top: $(TOP)/5_cts.odb
grt-top: $(TOP)/6_grt.odb
route-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds

# A stage is redone when the content of its inputs changes, not their dates. Each stage depends on
# a stamp holding the checksums of its scripts and sources, which is rewritten only when they differ.
STAMPS := $(BUILD)/stamps
.PHONY: FORCE
FORCE:
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(inputs_$*) /dev/null > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

session = flow/common/init.tcl flow/common/platform.tcl flow/trk_$(1)/setup.tcl flow/trk_$(1)/func.sdc flow/trk_$(1)/shift.sdc
inputs_band_synth = $(BAND_RTL) designs/trk_band.json flow/common/synth.tcl flow/common/platform.tcl flow/trk_band/setup.tcl
inputs_band_floorplan = $(call session,band) flow/common/floorplan.tcl flow/common/floorplan_utils.tcl flow/trk_band/floorplan.tcl
inputs_band_gplace = $(call session,band) flow/common/gplace.tcl flow/common/scan.tcl
inputs_band_place = $(call session,band) flow/common/place.tcl
inputs_band_cts = $(call session,band) flow/common/cts.tcl flow/trk_band/clock.tcl
inputs_band_grt = $(call session,band) flow/common/grt.tcl
inputs_band_route = $(call session,band) flow/common/route.tcl
inputs_band_final = $(call session,band) flow/common/final.tcl
inputs_band_gds = flow/common/gds.py
inputs_band_abstract = $(call session,band) flow/common/abstract.tcl
inputs_band_views = $(addprefix $(BAND)/abstract/trk_band,.lef _fast.lib _typ.lib _slow.lib)
$(STAMPS)/band_views.sum: $(BAND)/abstract/trk_band.lef

# partition stages
$(BAND)/1_synth.v: $(STAMPS)/band_synth.sum
	@test -n "$(BAND_RTL)" || { echo "no RTL list for trk_band (designs/trk_band.json)"; exit 1; }
	mkdir -p $(BAND)/logs
	$(BAND_ENV) RTL_FILES="$(BAND_RTL)" $(YOSYS) -q -l $(BAND)/logs/1_synth.log -c flow/common/synth.tcl > /dev/null
	cat $(BAND)/reports/synth_cells.txt

$(BAND)/2_floorplan.odb: $(BAND)/1_synth.v $(STAMPS)/band_floorplan.sum
	$(BAND_ENV) $(call run_openroad,$(BAND),2_floorplan,floorplan)

$(BAND)/3_gplace.odb: $(BAND)/2_floorplan.odb $(STAMPS)/band_gplace.sum
	$(BAND_ENV) $(call run_openroad,$(BAND),3_gplace,gplace)

$(BAND)/4_place.odb: $(BAND)/3_gplace.odb $(STAMPS)/band_place.sum
	$(BAND_ENV) $(call run_openroad,$(BAND),4_place,place)
	cat $(BAND)/reports/4_place_timing.txt

$(BAND)/5_cts.odb: $(BAND)/4_place.odb $(STAMPS)/band_cts.sum
	$(BAND_ENV) $(call run_openroad,$(BAND),5_cts,cts)
	cat $(BAND)/reports/5_cts_timing.txt

$(BAND)/6_1_grt.odb: $(BAND)/5_cts.odb $(STAMPS)/band_grt.sum
	$(BAND_ENV) $(call run_openroad,$(BAND),6_1_grt,grt)
	cat $(BAND)/reports/6_1_grt_timing.txt

$(BAND)/6_2_route.odb: $(BAND)/6_1_grt.odb $(STAMPS)/band_route.sum
	$(BAND_ENV) $(call run_openroad,$(BAND),6_2_route,route)

$(BAND)/6_final.odb: $(BAND)/6_2_route.odb $(STAMPS)/band_final.sum
	$(BAND_ENV) $(call run_openroad,$(BAND),6_final,final)
	cat $(BAND)/reports/6_final_timing.txt

# The kit's own SRAM layouts go in beside the platform's cells.
KIT_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BAND_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
band_gds = klayout -b -r flow/common/gds.py -rd tech_file=$(KIT_VIEWS)/sg13g2.lyt -rd map_file=$(KIT_VIEWS)/sg13g2.map \
	  -rd lef_files="$(KIT_VIEWS)/lef/sg13g2_tech.lef $(KIT_VIEWS)/lef/sg13g2_stdcell.lef $(BAND_SRAMS:%=$(SRAM_VIEWS)/lef/%.lef)" \
	  -rd gds_files="$(KIT_VIEWS)/gds/sg13g2_stdcell.gds $(BAND_SRAMS:%=$(SRAM_VIEWS)/gds/%.gds)" \
	  -rd def_file=$(1)/6_final.def -rd top_cell=trk_band -rd out_file=$(1)/6_final.gds > $(1)/logs/6_gds.log 2>&1 \
	  || { tail -5 $(1)/logs/6_gds.log; rm -f $(1)/6_final.gds; exit 1; }
$(BAND)/6_final.gds: $(BAND)/6_final.odb $(STAMPS)/band_gds.sum
	$(call band_gds,$(BAND))
	tail -1 $(BAND)/logs/6_gds.log

# pictures of the placed and the routed partition for the run records
pictures-band: $(BAND)/5_cts.odb $(BAND)/6_final.odb
	for stage in 5_cts:place 6_final:route; do \
	  PICTURE_ODB=$(BAND)/$${stage%%:*}.odb PICTURE_OUT=$(abspath $(BAND))/reports/picture.png PICTURE_WIDTH=1400 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/common/picture.tcl > $(BAND)/logs/picture.log 2>&1 || exit 1; \
	  klayout -b -r flow/common/palette.py -rd source=$(BAND)/reports/picture.png -rd target=runs/trk_band_$${stage#*:}.png || exit 1; \
	done

# One session a corner, so that no view takes another corner's clock-to-output.
ABSTRACT_SOURCE ?= 6_final
$(BAND)/abstract/trk_band.lef: $(BAND)/$(ABSTRACT_SOURCE).odb $(STAMPS)/band_abstract.sum
	mkdir -p $(BAND)/abstract
	for corner in fast typ slow; do \
	  $(BAND_ENV) SOURCE_STAGE=$(ABSTRACT_SOURCE) VIEW_CORNER=$$corner \
	    $(call run_openroad,$(BAND),abstract_$$corner,abstract) || exit 1; \
	done

# top stages
inputs_top_synth = $(TOP_RTL) designs/trk_top.json flow/common/synth.tcl flow/common/platform.tcl flow/trk_top/setup.tcl
inputs_top_floorplan = $(call session,top) flow/common/floorplan.tcl flow/common/floorplan_utils.tcl flow/trk_top/floorplan.tcl
inputs_top_gplace = $(call session,top) flow/trk_top/gplace.tcl flow/common/scan.tcl flow/trk_top/scan.tcl
inputs_top_place = $(call session,top) flow/trk_top/place.tcl flow/trk_top/legalize.tcl flow/trk_top/repair.tcl
inputs_top_cts = $(call session,top) flow/trk_top/cts.tcl flow/trk_top/clock.tcl flow/common/floorplan_utils.tcl flow/trk_top/legalize.tcl flow/trk_top/repair.tcl
inputs_top_grt = $(call session,top) flow/trk_top/grt.tcl flow/common/floorplan_utils.tcl flow/trk_top/legalize.tcl flow/trk_top/repair.tcl
inputs_top_route = $(call session,top) flow/trk_top/route.tcl
inputs_top_route_repair = $(call session,top) flow/trk_top/route_repair.tcl flow/trk_top/legalize.tcl flow/trk_top/repair.tcl flow/common/floorplan_utils.tcl
inputs_top_route_eco = $(call session,top) flow/trk_top/route_eco.tcl flow/trk_top/legalize.tcl flow/trk_top/repair.tcl flow/common/floorplan_utils.tcl
inputs_top_final = $(call session,top) flow/common/final.tcl
inputs_top_gds = flow/common/gds.py

$(TOP)/1_synth.v: $(STAMPS)/top_synth.sum
	@test -n "$(TOP_RTL)" || { echo "no RTL list for trk_top (designs/trk_top.json)"; exit 1; }
	mkdir -p $(TOP)/logs
	$(TOP_ENV) RTL_FILES="$(TOP_RTL)" $(YOSYS) -q -l $(TOP)/logs/1_synth.log -c flow/common/synth.tcl > /dev/null
	cat $(TOP)/reports/synth_cells.txt

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(STAMPS)/band_views.sum $(STAMPS)/top_floorplan.sum
	$(TOP_ENV) $(call run_openroad,$(TOP),2_floorplan,floorplan)

$(TOP)/3_gplace.odb: $(TOP)/2_floorplan.odb $(STAMPS)/top_gplace.sum
	$(TOP_ENV) $(call run_top_openroad,3_gplace,gplace)

$(TOP)/4_place.odb: $(TOP)/3_gplace.odb $(STAMPS)/top_place.sum
	$(TOP_ENV) $(call run_top_openroad,4_place,place)
	cat $(TOP)/reports/4_place_timing.txt

$(TOP)/5_cts.odb: $(TOP)/4_place.odb $(STAMPS)/top_cts.sum
	$(TOP_ENV) $(call run_top_openroad,5_cts,cts)
	cat $(TOP)/reports/5_cts_timing.txt

$(TOP)/6_grt.odb: $(TOP)/5_cts.odb $(STAMPS)/top_grt.sum
	$(TOP_ENV) $(call run_top_openroad,6_grt,grt)
	cat $(TOP)/reports/6_grt_timing.txt

$(TOP)/6_2_detail.odb: $(TOP)/6_grt.odb $(STAMPS)/top_route.sum
	$(TOP_ENV) $(call run_top_openroad,6_2_detail,route)

$(TOP)/6_2_repair.odb: $(TOP)/6_2_detail.odb $(STAMPS)/top_route_repair.sum
	$(TOP_ENV) $(call run_top_openroad,6_2_repair,route_repair)
	cat $(TOP)/reports/6_3_before_repair_timing.txt

$(TOP)/6_2_route.odb: $(TOP)/6_2_repair.odb $(STAMPS)/top_route_eco.sum
	$(TOP_ENV) $(call run_top_openroad,6_2_route,route_eco)
	cat $(TOP)/reports/6_4_before_eco_timing.txt $(TOP)/reports/6_4_eco_estimate_timing.txt

$(TOP)/6_final.odb: $(TOP)/6_2_route.odb $(STAMPS)/top_final.sum
	$(TOP_ENV) $(call run_openroad,$(TOP),6_final,final)
	cat $(TOP)/reports/6_final_timing.txt

# The partition comes in as its abstract and its own layout. KLayout takes a relative LEF path from
# the DEF's folder, and a partition that it does not find is mirrored without its width.
TOP_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
top_gds = klayout -b -r flow/common/gds.py -rd tech_file=$(KIT_VIEWS)/sg13g2.lyt -rd map_file=$(KIT_VIEWS)/sg13g2.map \
	  -rd lef_files="$(KIT_VIEWS)/lef/sg13g2_tech.lef $(KIT_VIEWS)/lef/sg13g2_stdcell.lef $(TOP_SRAMS:%=$(SRAM_VIEWS)/lef/%.lef) $(abspath $(2))/abstract/trk_band.lef" \
	  -rd gds_files="$(KIT_VIEWS)/gds/sg13g2_stdcell.gds $(TOP_SRAMS:%=$(SRAM_VIEWS)/gds/%.gds) $(2)/6_final.gds" \
	  -rd def_file=$(1)/6_final.def -rd top_cell=trk_top -rd out_file=$(1)/6_final.gds > $(1)/logs/6_gds.log 2>&1 \
	  || { tail -5 $(1)/logs/6_gds.log; rm -f $(1)/6_final.gds; exit 1; }
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(BAND)/6_final.gds $(BAND)/abstract/trk_band.lef $(STAMPS)/top_gds.sum
	$(call top_gds,$(TOP),$(BAND))
	tail -1 $(TOP)/logs/6_gds.log

# hand-off views of both levels: layout, abstract, timing views and parasitics by corner, netlist,
# and each mode's constraints as resolved on the routed block
inputs_top_abstract = $(call session,top) flow/common/abstract.tcl
inputs_handoff = flow/common/constraints.tcl $(call session,band) $(call session,top)
HANDOFF := $(BUILD)/handoff

$(TOP)/abstract/trk_top.lef: $(TOP)/6_final.odb $(STAMPS)/top_abstract.sum
	mkdir -p $(TOP)/abstract
	for corner in fast typ slow; do \
	  $(TOP_ENV) VIEW_DIR=$(abspath $(TOP))/abstract SOURCE_STAGE=6_final VIEW_CORNER=$$corner \
	    $(call run_openroad,$(TOP),abstract_$$corner,abstract) || exit 1; \
	done

handoff: $(BAND)/6_final.gds $(BAND)/abstract/trk_band.lef $(TOP)/6_final.gds $(TOP)/abstract/trk_top.lef $(STAMPS)/handoff.sum
	rm -rf $(HANDOFF)
	for level in band top; do \
	  block=trk_$$level; source=$(BUILD)/$$block; out=$(HANDOFF)/$$block; mkdir -p $$out; \
	  cp $$source/6_final.gds $$out/$$block.gds; \
	  cp $$source/6_final.v $$out/$$block.v; \
	  cp $$source/6_final.odb $$out/$$block.odb; \
	  cp $$source/abstract/$$block.lef $$out/$$block.lef; \
	  for corner in slow typ fast; do \
	    cp $$source/abstract/$${block}_$$corner.lib $$out/; \
	    cp $$source/6_final_$$corner.spef $$out/$${block}_$$corner.spef; \
	  done; \
	  for mode in func shift; do \
	    BLOCK=$$block BUILD_DIR=$(abspath $(BUILD))/$$block ABSTRACT_DIR=$(abspath $(BAND))/abstract SDC_MODE=$$mode \
	      SDC_OUT=$(abspath $(HANDOFF))/$$block/$${block}_$$mode.sdc \
	      $(call run_openroad,$$source,constraints_$$mode,constraints) || exit 1; \
	  done; \
	done
	$(PYTHON) flow/common/manifest.py $(HANDOFF) --target handoff
	cat $(HANDOFF)/manifest.txt

# placed top for the run records
picture-top: $(TOP)/4_place.odb flow/trk_top/picture.py
	$(OPENROAD) -python -no_splash flow/trk_top/picture.py --odb $(TOP)/4_place.odb --png runs/trk_top_place.png

# the top after both ECOs, the count store right of the estimator (its folder is named here, since
# TOP_COUNT is set further down)
picture-count: $(BUILD)/trk_top_count/6_final.odb flow/trk_top/picture.py
	$(OPENROAD) -python -no_splash flow/trk_top/picture.py --odb $(BUILD)/trk_top_count/6_final.odb --png runs/trk_top_count_place.png

# routed top, drawn like the routed partition
picture-top-route: $(TOP)/6_final.odb
	PICTURE_ODB=$(TOP)/6_final.odb PICTURE_OUT=$(abspath $(TOP))/reports/picture.png PICTURE_WIDTH=1400 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/common/picture.tcl > $(TOP)/logs/picture.log 2>&1
	klayout -b -r flow/common/palette.py -rd source=$(TOP)/reports/picture.png -rd target=runs/trk_top_route.png


# Pulse-blanking ECO of the partition. The frozen sources stay as they are: the patch is applied to a
# copy, which is synthesised whole, and the ECO stage edits the frozen routed database to match it.
ECO_PATCH := eco/pulse_blanking.patch
BAND_ECO := $(BUILD)/trk_band_eco
TOP_ECO := $(BUILD)/trk_top_eco
ECO_SRC := $(BAND_ECO)/src
BAND_ECO_ENV = BLOCK=trk_band BUILD_DIR=$(abspath $(BAND_ECO)) ABSTRACT_DIR=$(abspath $(BAND_ECO))/abstract
inputs_eco_source = $(ECO_PATCH) flow/trk_band/eco_design.py $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py designs/*.json tests/*.py tests/cases/*/*))
inputs_eco_synth = $(inputs_band_synth) $(STAMPS)/eco_source.sum
inputs_eco_edit = $(call session,band) flow/trk_band/eco_edits.py flow/trk_band/eco.tcl

# Every OpenROAD run of the ECO builds takes ECO_THREADS, the thread count of the released ECO,
# whatever NUM_THREADS says. Private keeps the frozen stages that these targets depend on at NUM_THREADS.
ECO_OPENROAD_TARGETS = $(BAND_ECO)/6_2_route.odb $(BAND_ECO)/6_final.odb $(BAND_ECO)/abstract/trk_band.lef \
  $(TOP_ECO)/6_final.odb $(TOP_ECO)/abstract/trk_top.lef
$(ECO_OPENROAD_TARGETS): private override NUM_THREADS = $(ECO_THREADS)

.PHONY: eco-source synth-band-eco eco-band final-band-eco gds-band-eco abstract-band-eco eco-top eco

eco-source: $(ECO_SRC)/designs/trk_band.json
synth-band-eco: $(BAND_ECO)/1_synth.v
eco-band: $(BAND_ECO)/6_2_route.odb

$(ECO_SRC)/designs/trk_band.json: $(STAMPS)/eco_source.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model designs doc $(ECO_SRC)/
	cp -r tests/cases tests/test_model.py $(ECO_SRC)/tests/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	cd $(ECO_SRC) && $(PYTHON) -m model.gen_cases band_l5_blank --out tests/cases
	for block in trk_band trk_top; do \
	  $(PYTHON) flow/trk_band/eco_design.py $(ECO_SRC)/designs/$$block.json $(BAND_ECO)/$$block.json $(ECO_SRC) || exit 1; \
	done

ECO_RTL = $(call rtl_files_at,$(BAND_ECO)/trk_band.json)
rtl_files_at = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

$(BAND_ECO)/1_synth.v: $(ECO_SRC)/designs/trk_band.json $(STAMPS)/eco_synth.sum
	mkdir -p $(BAND_ECO)/logs
	$(BAND_ECO_ENV) RTL_FILES="$(ECO_RTL)" $(YOSYS) -q -l $(BAND_ECO)/logs/1_synth.log -c flow/common/synth.tcl > /dev/null
	cat $(BAND_ECO)/reports/synth_cells.txt
	$(YOSYS) -q -p "read_liberty -lib $(KIT_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(BAND_SRAMS:%=$(SRAM_VIEWS)/lib/%_slow_1p08V_125C.lib); read_verilog $@; write_json $(BAND_ECO)/1_synth.json"

$(BAND_ECO)/eco_edits.txt: $(BAND_ECO)/1_synth.v $(BAND)/6_final.v flow/trk_band/eco_edits.py
	$(PYTHON) flow/trk_band/eco_edits.py --patched $(BAND_ECO)/1_synth.json --frozen $(BAND)/6_final.v \
	  --out $@ > $(BAND_ECO)/reports/eco_edits.txt
	head -8 $(BAND_ECO)/reports/eco_edits.txt

$(BAND_ECO)/6_2_route.odb: $(BAND)/6_final.odb $(BAND_ECO)/eco_edits.txt $(STAMPS)/eco_edit.sum
	$(BAND_ECO_ENV) FROZEN_DB=$(abspath $(BAND))/6_final.odb ECO_EDITS=$(abspath $(BAND_ECO))/eco_edits.txt \
	  $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) -log $(BAND_ECO)/logs/eco.log $(FLOW_DIR)/trk_band/eco.tcl > /dev/null
	cat $(BAND_ECO)/reports/eco_repair_timing.txt

final-band-eco: $(BAND_ECO)/6_final.odb
gds-band-eco: $(BAND_ECO)/6_final.gds
abstract-band-eco: $(BAND_ECO)/abstract/trk_band.lef
eco-top: $(TOP_ECO)/6_final.gds
eco: eco-top

$(BAND_ECO)/6_final.odb: $(BAND_ECO)/6_2_route.odb $(STAMPS)/band_final.sum
	$(BAND_ECO_ENV) $(call run_openroad,$(BAND_ECO),6_final,final)
	cat $(BAND_ECO)/reports/6_final_timing.txt

$(BAND_ECO)/6_final.gds: $(BAND_ECO)/6_final.odb $(STAMPS)/band_gds.sum
	$(call band_gds,$(BAND_ECO))
	tail -1 $(BAND_ECO)/logs/6_gds.log

$(BAND_ECO)/abstract/trk_band.lef: $(BAND_ECO)/6_final.odb $(STAMPS)/band_abstract.sum
	mkdir -p $(BAND_ECO)/abstract
	for corner in fast typ slow; do \
	  $(BAND_ECO_ENV) SOURCE_STAGE=6_final VIEW_CORNER=$$corner \
	    $(call run_openroad,$(BAND_ECO),abstract_$$corner,abstract) || exit 1; \
	done

# The top keeps its frozen database and takes the partition's new views and layout.
TOP_ECO_ENV = BLOCK=trk_top BUILD_DIR=$(abspath $(TOP_ECO)) ABSTRACT_DIR=$(abspath $(BAND_ECO))/abstract
inputs_top_eco = $(call session,top) flow/trk_top/eco.tcl
$(TOP_ECO)/6_final.odb: $(TOP)/6_final.odb $(BAND_ECO)/abstract/trk_band.lef $(STAMPS)/top_eco.sum
	mkdir -p $(TOP_ECO)/logs
	$(TOP_ECO_ENV) FROZEN_DB=$(abspath $(TOP))/6_final.odb \
	  $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) -log $(TOP_ECO)/logs/eco.log $(FLOW_DIR)/trk_top/eco.tcl > /dev/null
	cat $(TOP_ECO)/reports/eco_timing.txt

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_final.odb $(BAND_ECO)/6_final.gds $(STAMPS)/top_gds.sum
	$(call top_gds,$(TOP_ECO),$(BAND_ECO))
	tail -1 $(TOP_ECO)/logs/6_gds.log

# the partition after the ECO, its added cells highlighted
picture-band-eco: $(BAND_ECO)/6_final.odb
	PICTURE_ODB=$(BAND_ECO)/6_final.odb PICTURE_OUT=$(abspath $(BAND_ECO))/reports/picture.png PICTURE_WIDTH=1400 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/trk_band/eco_picture.tcl > $(BAND_ECO)/logs/picture.log 2>&1
	klayout -b -r flow/common/palette.py -rd source=$(BAND_ECO)/reports/picture.png -rd target=runs/trk_band_eco_cells.png

# hand-off views after the ECO, made as the frozen ones
HANDOFF_ECO := $(BUILD)/handoff_eco
.PHONY: handoff-eco
$(TOP_ECO)/abstract/trk_top.lef: $(TOP_ECO)/6_final.odb $(STAMPS)/top_abstract.sum
	mkdir -p $(TOP_ECO)/abstract
	for corner in fast typ slow; do \
	  $(TOP_ECO_ENV) VIEW_DIR=$(abspath $(TOP_ECO))/abstract SOURCE_STAGE=6_final VIEW_CORNER=$$corner \
	    $(call run_openroad,$(TOP_ECO),abstract_$$corner,abstract) || exit 1; \
	done

handoff-eco: $(BAND_ECO)/6_final.gds $(BAND_ECO)/abstract/trk_band.lef $(TOP_ECO)/6_final.gds $(TOP_ECO)/abstract/trk_top.lef
	rm -rf $(HANDOFF_ECO)
	for level in band top; do \
	  block=trk_$$level; source=$(BUILD)/$${block}_eco; out=$(HANDOFF_ECO)/$$block; mkdir -p $$out; \
	  cp $$source/6_final.gds $$out/$$block.gds; \
	  cp $$source/6_final.v $$out/$$block.v; \
	  cp $$source/6_final.odb $$out/$$block.odb; \
	  cp $$source/abstract/$$block.lef $$out/$$block.lef; \
	  for corner in slow typ fast; do \
	    cp $$source/abstract/$${block}_$$corner.lib $$out/; \
	    cp $$source/6_final_$$corner.spef $$out/$${block}_$$corner.spef; \
	  done; \
	  for mode in func shift; do \
	    BLOCK=$$block BUILD_DIR=$(abspath $(BUILD))/$${block}_eco ABSTRACT_DIR=$(abspath $(BAND_ECO))/abstract SDC_MODE=$$mode \
	      SDC_OUT=$(abspath $(HANDOFF_ECO))/$$block/$${block}_$$mode.sdc \
	      $(call run_openroad,$$source,constraints_$$mode,constraints) || exit 1; \
	  done; \
	done
	$(PYTHON) flow/common/manifest.py $(HANDOFF_ECO) --target handoff-eco
	cat $(HANDOFF_ECO)/manifest.txt

# Clock insertion and port-register spread of the routed levels at each corner, one session a
# corner, and at the slow corner the 20 worst setup endpoints; then the size as placed.
.PHONY: clock-reports size-report
clock_report = $(1) VIEW_CORNER=$(3) REPORT_OUT=$(abspath $(2))/reports/clock_$(3).txt \
  REPORT_PATHS=$(if $(filter slow,$(3)),20,0) $(call run_openroad,$(2),clock_$(3),clock_report)
clock-reports:
	for corner in slow typ fast; do \
	  $(call clock_report,$(BAND_ENV),$(BAND),$$corner) || exit 1; \
	  $(call clock_report,$(TOP_ENV),$(TOP),$$corner) || exit 1; \
	  $(call clock_report,$(BAND_ECO_ENV),$(BAND_ECO),$$corner) || exit 1; \
	  $(call clock_report,$(TOP_ECO_ENV),$(TOP_ECO),$$corner) || exit 1; \
	  $(call clock_report,$(TOP_COUNT_ENV),$(TOP_COUNT),$$corner) || exit 1; \
	done

size-report:
	$(OPENROAD) -python -no_splash -exit flow/common/count_cells.py --band $(BAND)/6_final.odb --top $(TOP)/6_final.odb \
	  --label frozen --out $(BUILD)/size_frozen.txt > /dev/null
	$(OPENROAD) -python -no_splash -exit flow/common/count_cells.py --band $(BAND_ECO)/6_final.odb --top $(TOP_ECO)/6_final.odb \
	  --label "after the ECO" --out $(BUILD)/size_eco.txt > /dev/null
	$(OPENROAD) -python -no_splash -exit flow/common/count_cells.py --band $(BAND_ECO)/6_final.odb --top $(TOP_COUNT)/6_final.odb \
	  --label "after both ECOs" --out $(BUILD)/size_count.txt > /dev/null
	cat $(BUILD)/size_frozen.txt $(BUILD)/size_eco.txt $(BUILD)/size_count.txt

# checks after the ECO: the comparison with the frozen partition, scan, flat timing, supply grid
# current, floorplan and the simulation checks on the patched RTL
EM_ECO_RUN ?= $(BUILD)/signoff/trk_band_eco
EM_TOP_ECO_RUN ?= $(BUILD)/signoff/trk_top_eco
.PHONY: eco-checks eco-compare eco-compare-selftest picture-band-eco
eco-checks: eco-compare eco-compare-selftest
	$(BAND_ECO_ENV) $(PYTHON) tests/check_floorplan.py --block trk_band --eco --odb $(BAND_ECO)/6_final.odb
	$(PYTHON) tests/check_em.py --odb $(BAND_ECO)/6_final.odb --lef $(KIT_VIEWS)/lef/sg13g2_tech.lef \
	  $(EM_ECO_RUN)/ir/VDD.current.csv $(EM_ECO_RUN)/ir/VSS.current.csv
	$(PYTHON) tests/check_em.py --odb $(TOP_ECO)/6_final.odb --lef $(KIT_VIEWS)/lef/sg13g2_tech.lef \
	  $(EM_TOP_ECO_RUN)/ir/VDD.current.csv $(EM_TOP_ECO_RUN)/ir/VSS.current.csv
	bash tests/scan/run.sh trk_band $(BAND_ECO)/6_final.odb
	bash tests/scan/run.sh trk_top $(TOP_ECO)/6_final.odb $(BAND_ECO)/6_final.odb
	$(PYTHON) tests/flat_timing/run.py trk_band --eco --build $(BUILD) --out $(BUILD)/flat_timing_eco
	$(PYTHON) tests/flat_timing/run.py trk_top --eco --build $(BUILD) --out $(BUILD)/flat_timing_eco
	XCHECK_FILES="$(call rtl_files_at,$(BAND_ECO)/trk_band.json)" bash tests/xcheck/run_band.sh
	XCHECK_FILES="$(call rtl_files_at,$(BAND_ECO)/trk_top.json)" bash tests/xcheck/run_top.sh
	DESIGN_JSON=$(BAND_ECO)/trk_top.json bash tests/monitor/run.sh

eco-compare: $(BAND_ECO)/6_final.odb
	$(PYTHON) tests/eco/compare.py --frozen $(BAND)/6_final.odb --eco $(BAND_ECO)/6_final.odb \
	  --json $(BAND_ECO)/reports/compare.json

eco-compare-selftest:
	bash tests/eco/selftest.sh $(BAND)/6_final.odb $(BUILD)/eco_compare_selftest

# damaged copies of the top after the ECO, against the frozen top
.PHONY: eco-compare-selftest-top
eco-compare-selftest-top:
	bash tests/eco/selftest.sh $(TOP)/6_final.odb $(BUILD)/eco_compare_selftest_top $(TOP_ECO)/6_final.odb

# Blanked-count ECO of the top for release 1.1. Both patches go onto a copy of the frozen sources, the
# top is synthesised whole with the partition as a black box, and the stage edits the routed top that
# carries the partition's ECO views. COUNT_CASES names the new top cases that the patch's generator adds.
COUNT_PATCH ?= eco/blank_count.patch
COUNT_CASES ?= top_blank
TOP_COUNT := $(BUILD)/trk_top_count
COUNT_SRC := $(TOP_COUNT)/src
TOP_COUNT_ENV = BLOCK=trk_top BUILD_DIR=$(abspath $(TOP_COUNT)) ABSTRACT_DIR=$(abspath $(BAND_ECO))/abstract NUM_THREADS=$(ECO_THREADS)
run_count_openroad = $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) -log $(TOP_COUNT)/logs/$(1).log $(2) > /dev/null
inputs_count_source = $(ECO_PATCH) $(COUNT_PATCH) flow/trk_band/eco_design.py $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py designs/*.json tests/*.py tests/cases/*/*))
inputs_count_synth = $(inputs_top_synth) $(STAMPS)/count_source.sum
inputs_count_edit = $(call session,top) flow/trk_band/eco_edits.py flow/trk_top/eco_count.tcl flow/trk_top/legalize.tcl
inputs_count_repair = $(call session,top) flow/trk_top/eco_count_repair.tcl flow/trk_top/legalize.tcl flow/common/floorplan_utils.tcl
inputs_count_reroute = $(call session,top) flow/trk_top/eco_count_reroute.tcl flow/common/floorplan_utils.tcl
inputs_count_loads = $(call session,top) flow/trk_top/eco_count_loads.tcl flow/trk_top/eco_count_buffer.tcl \
  flow/trk_top/legalize.tcl flow/common/floorplan_utils.tcl
COUNT_RTL = $(call rtl_files_at,$(TOP_COUNT)/trk_top.json)
.PHONY: count-source synth-top-count eco-count count-checks count-compare count-floorplan count-em count-scan \
        count-flat-timing count-simulation

count-source: $(TOP_COUNT)/trk_top.json
synth-top-count: $(TOP_COUNT)/1_synth.v
eco-count: $(TOP_COUNT)/6_final.gds $(TOP_COUNT)/abstract/trk_top.lef $(TOP_COUNT)/reports/clock_slow.txt

$(TOP_COUNT)/trk_top.json: $(STAMPS)/count_source.sum
	rm -rf $(COUNT_SRC)
	mkdir -p $(COUNT_SRC)/tests
	cp -r rtl tb model designs doc $(COUNT_SRC)/
	cp -r tests/cases tests/test_model.py $(COUNT_SRC)/tests/
	patch -p1 --no-backup-if-mismatch -d $(COUNT_SRC) < $(ECO_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(COUNT_SRC) < $(COUNT_PATCH)
	cd $(COUNT_SRC) && $(PYTHON) -m model.gen_cases band_l5_blank $(COUNT_CASES) --out tests/cases
	for block in trk_band trk_top; do \
	  $(PYTHON) flow/trk_band/eco_design.py $(COUNT_SRC)/designs/$$block.json $(TOP_COUNT)/$$block.json $(COUNT_SRC) || exit 1; \
	done

# Both netlists go to JSON, the partition's slow view declaring the black box's pins. The frozen one
# lets the edits take unchanged logic from the frozen nets of the same function.
CELL_LIB = $(KIT_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
count_json = $(YOSYS) -q -p "read_liberty -lib $(CELL_LIB) $(TOP_SRAMS:%=$(SRAM_VIEWS)/lib/%_slow_1p08V_125C.lib) \
  $(BAND_ECO)/abstract/trk_band_slow.lib; read_verilog $(1); write_json $(2)"
$(TOP_COUNT)/1_synth.v: $(TOP_COUNT)/trk_top.json $(STAMPS)/count_synth.sum
	mkdir -p $(TOP_COUNT)/logs
	$(TOP_COUNT_ENV) RTL_FILES="$(COUNT_RTL)" $(YOSYS) -q -l $(TOP_COUNT)/logs/1_synth.log -c flow/common/synth.tcl > /dev/null
	cat $(TOP_COUNT)/reports/synth_cells.txt
	$(call count_json,$@,$(TOP_COUNT)/1_synth.json)
	$(call count_json,$(TOP_ECO)/6_final.v,$(TOP_COUNT)/frozen.json)

$(TOP_COUNT)/eco_edits.txt: $(TOP_COUNT)/1_synth.v $(TOP_ECO)/6_final.v flow/trk_band/eco_edits.py
	$(PYTHON) flow/trk_band/eco_edits.py --top trk_top --patched $(TOP_COUNT)/1_synth.json --frozen $(TOP_ECO)/6_final.v \
	  --frozen-json $(TOP_COUNT)/frozen.json --liberty $(CELL_LIB) --out $@ > $(TOP_COUNT)/reports/eco_edits.txt
	head -12 $(TOP_COUNT)/reports/eco_edits.txt

$(TOP_COUNT)/6_2_detail.odb: $(TOP_ECO)/6_final.odb $(BAND_ECO)/abstract/trk_band.lef $(TOP_COUNT)/eco_edits.txt $(STAMPS)/count_edit.sum
	$(TOP_COUNT_ENV) FROZEN_DB=$(abspath $(TOP_ECO))/6_final.odb ECO_EDITS=$(abspath $(TOP_COUNT))/eco_edits.txt \
	  $(call run_count_openroad,eco,$(FLOW_DIR)/trk_top/eco_count.tcl)
	cat $(TOP_COUNT)/reports/eco_routed_timing.txt

$(TOP_COUNT)/6_2_repair.odb: $(TOP_COUNT)/6_2_detail.odb $(STAMPS)/count_repair.sum
	$(TOP_COUNT_ENV) $(call run_count_openroad,eco_repair,$(FLOW_DIR)/trk_top/eco_count_repair.tcl)
	cat $(TOP_COUNT)/reports/eco_repaired_estimate_timing.txt

$(TOP_COUNT)/6_2_reroute.odb: $(TOP_COUNT)/6_2_repair.odb $(STAMPS)/count_reroute.sum
	$(TOP_COUNT_ENV) $(call run_count_openroad,eco_reroute,$(FLOW_DIR)/trk_top/eco_count_reroute.tcl)

$(TOP_COUNT)/6_2_route.odb: $(TOP_COUNT)/6_2_reroute.odb $(STAMPS)/count_loads.sum
	$(TOP_COUNT_ENV) $(call run_count_openroad,eco_loads,$(FLOW_DIR)/trk_top/eco_count_loads.tcl)
	$(TOP_COUNT_ENV) $(call run_count_openroad,eco_buffer,$(FLOW_DIR)/trk_top/eco_count_buffer.tcl)

$(TOP_COUNT)/6_final.odb: $(TOP_COUNT)/6_2_route.odb $(STAMPS)/top_final.sum
	$(TOP_COUNT_ENV) $(call run_count_openroad,6_final,$(FLOW_DIR)/common/final.tcl)
	cat $(TOP_COUNT)/reports/6_final_timing.txt

$(TOP_COUNT)/6_final.gds: $(TOP_COUNT)/6_final.odb $(BAND_ECO)/6_final.gds $(STAMPS)/top_gds.sum
	$(call top_gds,$(TOP_COUNT),$(BAND_ECO))
	tail -1 $(TOP_COUNT)/logs/6_gds.log

$(TOP_COUNT)/abstract/trk_top.lef: $(TOP_COUNT)/6_final.odb $(STAMPS)/top_abstract.sum
	mkdir -p $(TOP_COUNT)/abstract
	for corner in fast typ slow; do \
	  $(TOP_COUNT_ENV) VIEW_DIR=$(abspath $(TOP_COUNT))/abstract SOURCE_STAGE=6_final VIEW_CORNER=$$corner \
	    $(call run_count_openroad,abstract_$$corner,$(FLOW_DIR)/common/abstract.tcl) || exit 1; \
	done

# clock insertion, port-register spread and the worst setup endpoints at the slow corner
$(TOP_COUNT)/reports/clock_slow.txt: $(TOP_COUNT)/6_final.odb flow/common/clock_report.tcl
	$(TOP_COUNT_ENV) VIEW_CORNER=slow REPORT_OUT=$(abspath $@) REPORT_PATHS=20 \
	  $(call run_count_openroad,clock_slow,$(FLOW_DIR)/common/clock_report.tcl)

# The project's own checks on the top after both ECOs. Each is a target of its own, so that make -k
# runs them all; the comparison comes last and fails until compare.py reads a top.
EM_COUNT_RUN ?= $(BUILD)/signoff/trk_top_count
count-checks: count-floorplan count-em count-scan count-flat-timing count-simulation count-compare eco-compare-selftest-top

count-floorplan:
	$(TOP_COUNT_ENV) $(PYTHON) tests/check_floorplan.py --block trk_top --odb $(TOP_COUNT)/6_final.odb

count-em:
	$(PYTHON) tests/check_em.py --odb $(TOP_COUNT)/6_final.odb --lef $(KIT_VIEWS)/lef/sg13g2_tech.lef \
	  $(EM_COUNT_RUN)/ir/VDD.current.csv $(EM_COUNT_RUN)/ir/VSS.current.csv

count-scan:
	SCAN_OUT=$(abspath $(TOP_COUNT))/scan bash tests/scan/run.sh trk_top $(TOP_COUNT)/6_final.odb $(BAND_ECO)/6_final.odb

count-flat-timing:
	$(PYTHON) tests/flat_timing/run.py trk_top --count --build $(BUILD) --out $(BUILD)/flat_timing_count

count-simulation:
	XCHECK_FILES="$(call rtl_files_at,$(TOP_COUNT)/trk_band.json)" bash tests/xcheck/run_band.sh
	XCHECK_FILES="$(call rtl_files_at,$(TOP_COUNT)/trk_top.json)" bash tests/xcheck/run_top.sh
	MONITOR_OUT=$(TOP_COUNT)/monitor DESIGN_JSON=$(TOP_COUNT)/trk_top.json bash tests/monitor/run.sh

count-compare:
	$(PYTHON) tests/eco/compare.py --frozen $(TOP_ECO)/6_final.odb --eco $(TOP_COUNT)/6_final.odb \
	  --json $(TOP_COUNT)/reports/compare.json

# hand-off views after both ECOs: the partition after its ECO and the top after its own
HANDOFF_COUNT := $(BUILD)/handoff_count
.PHONY: handoff-count
handoff-count: $(BAND_ECO)/6_final.gds $(BAND_ECO)/abstract/trk_band.lef $(TOP_COUNT)/6_final.gds $(TOP_COUNT)/abstract/trk_top.lef
	rm -rf $(HANDOFF_COUNT)
	for source in $(BAND_ECO):trk_band $(TOP_COUNT):trk_top; do \
	  block=$${source#*:}; source=$${source%%:*}; out=$(HANDOFF_COUNT)/$$block; mkdir -p $$out; \
	  cp $$source/6_final.gds $$out/$$block.gds; \
	  cp $$source/6_final.v $$out/$$block.v; \
	  cp $$source/6_final.odb $$out/$$block.odb; \
	  cp $$source/abstract/$$block.lef $$out/$$block.lef; \
	  for corner in slow typ fast; do \
	    cp $$source/abstract/$${block}_$$corner.lib $$out/; \
	    cp $$source/6_final_$$corner.spef $$out/$${block}_$$corner.spef; \
	  done; \
	  for mode in func shift; do \
	    BLOCK=$$block BUILD_DIR=$$(realpath $$source) ABSTRACT_DIR=$(abspath $(BAND_ECO))/abstract SDC_MODE=$$mode \
	      SDC_OUT=$(abspath $(HANDOFF_COUNT))/$$block/$${block}_$$mode.sdc \
	      $(call run_openroad,$$source,constraints_$$mode,constraints) || exit 1; \
	  done; \
	done
	$(PYTHON) flow/common/manifest.py $(HANDOFF_COUNT) --target handoff-count
	cat $(HANDOFF_COUNT)/manifest.txt

# later stages
# Sign-off from a clean checkout: both levels to GDS and their hand-off views, the ECO of both, a whole
# sign-off run of each level, partition first, then the project's own checks on the final layouts,
# frozen and after the ECO. Release 1.1's top ECO and its sign-off come last, so that a miss there
# leaves the runs of release 1.0's four configurations whole. Then the clock and size reports.
SO_DIR := $(BUILD)/signoff
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv; make release applies the
# release bars to all five runs, under which nothing may stand open
SIGNOFF_ARGS ?=
.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_ARGS=--release
signoff: handoff eco handoff-eco
	signoff run signoff/trk_band.toml -j $(NUM_THREADS) --out $(SO_DIR)/trk_band $(SIGNOFF_ARGS)
	signoff run signoff/trk_top.toml -j $(NUM_THREADS) --out $(SO_DIR)/trk_top $(SIGNOFF_ARGS)
	$(MAKE) final-checks
	signoff run signoff/trk_band_eco.toml -j $(NUM_THREADS) --out $(SO_DIR)/trk_band_eco $(SIGNOFF_ARGS)
	signoff run signoff/trk_top_eco.toml -j $(NUM_THREADS) --out $(SO_DIR)/trk_top_eco $(SIGNOFF_ARGS)
	$(MAKE) eco-checks
	$(MAKE) eco-count handoff-count
	signoff run signoff/trk_top_count.toml -j $(NUM_THREADS) --out $(SO_DIR)/trk_top_count $(SIGNOFF_ARGS)
	$(MAKE) count-checks
	$(MAKE) clock-reports size-report

final-checks:
	$(MAKE) check-floorplan-band check-floorplan-top CHECK_STAGE=6_final
	$(MAKE) check-em-band check-em-top
	$(MAKE) scan-band scan-top SCAN_STAGE=6_final
	$(MAKE) flat-timing flat-timing-selftest
	$(MAKE) own-checks

# checks
CHECK_STAGE ?= 3_gplace
check-floorplan: check-floorplan-band

check-floorplan-band:
	$(BAND_ENV) $(PYTHON) tests/check_floorplan.py --block trk_band --odb $(BAND)/$(CHECK_STAGE).odb

# current density of the supply grid, from a sign-off run's static IR files
EM_RUN ?= $(BUILD)/signoff/trk_band
check-em-band:
	$(PYTHON) tests/check_em.py --odb $(BAND)/6_final.odb --lef $(KIT_VIEWS)/lef/sg13g2_tech.lef \
	  $(EM_RUN)/ir/VDD.current.csv $(EM_RUN)/ir/VSS.current.csv

EM_TOP_RUN ?= $(BUILD)/signoff/trk_top
check-em-top:
	$(PYTHON) tests/check_em.py --odb $(TOP)/6_final.odb --lef $(KIT_VIEWS)/lef/sg13g2_tech.lef \
	  $(EM_TOP_RUN)/ir/VDD.current.csv $(EM_TOP_RUN)/ir/VSS.current.csv

check-floorplan-top:
	$(TOP_ENV) $(PYTHON) tests/check_floorplan.py --block trk_top --odb $(TOP)/$(CHECK_STAGE).odb

ci-flow:
	$(MAKE) synth-band gplace-band synth-top
	$(MAKE) check-floorplan

# flat timing with the partitions' own netlists and extraction; the partition alone first, for comparison
.PHONY: flat-timing flat-timing-selftest
flat-timing:
	$(PYTHON) tests/flat_timing/run.py trk_band --build $(BUILD) --out $(BUILD)/flat_timing
	$(PYTHON) tests/flat_timing/run.py trk_top --build $(BUILD) --out $(BUILD)/flat_timing

flat-timing-selftest:
	bash tests/flat_timing/selftest.sh trk_band $(BUILD)/flat_timing_selftest $(BUILD)

# scan shift simulation of the stitched databases; the top takes the partition from the stage of its abstract
SCAN_STAGE ?= 4_place
.PHONY: scan-band scan-top scan-selftest

scan-band:
	bash tests/scan/run.sh trk_band $(BAND)/$(SCAN_STAGE).odb

scan-top:
	bash tests/scan/run.sh trk_top $(TOP)/$(SCAN_STAGE).odb $(BAND)/$(ABSTRACT_SOURCE).odb

# faulty copies of both netlists, each of which the scan check must fail
scan-selftest:
	bash tests/scan/selftest.sh $(BAND)/$(ABSTRACT_SOURCE).odb $(TOP)/$(SCAN_STAGE).odb

clean-band:
	rm -rf $(BAND)

clean-top:
	rm -rf $(TOP)

# CI: model tests, benches with coverage and mutants, the flow through global placement, the floorplan
# check, the early sign-off runs and the project's own simulation checks
SO_CI := $(BUILD)/ci

ci: test-model test-model-count bench-band bench-top bench-count ci-flow early-band early-top own-checks

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py tests/test_l2c_limits.py

bench-band:
	signoff run signoff/trk_band.toml --only lock,design,bench,coverage,mutants --out $(SO_CI)/band_function

bench-top:
	signoff run signoff/trk_top.toml --only lock,design,bench,coverage,mutants --out $(SO_CI)/top_function

# release 1.1: the model's tests and the top bench on the sources with both patches
test-model-count: $(TOP_COUNT)/trk_top.json
	cd $(COUNT_SRC) && $(PYTHON) -m pytest -q tests/test_model.py

bench-count: $(TOP_COUNT)/trk_top.json
	signoff run signoff/trk_top_count.toml --only lock,design,bench,coverage,mutants --out $(SO_CI)/count_function

early-band: $(BAND)/3_gplace.odb
	signoff run signoff/trk_band.toml --early $(BAND)/3_gplace.odb --out $(SO_CI)/band_early

early-top: $(TOP)/1_synth.v
	signoff run signoff/trk_top.toml --early $(TOP)/1_synth.v --out $(SO_CI)/top_early

own-checks: rtl-merge-proof
	bash tests/xcheck/run_band.sh
	bash tests/xcheck/run_top.sh
	bash tests/monitor/run.sh

# The two registers that synthesis keeps as one are equal from reset; a pair that is not must fail.
.PHONY: rtl-merge-proof
rtl-merge-proof:
	bash tests/rtl_merge/prove.sh
	! bash tests/rtl_merge/prove.sh "pick_a[0]" "operand_b[16]" > /dev/null
