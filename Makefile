# ==========================================================================
# Makefile : Inola-CGRA implementation from synthesis to GDS
# ==========================================================================

include tools/tools.mk

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.SECONDEXPANSION:
.SECONDARY:
.DELETE_ON_ERROR:

# Steps run one at a time, so that the tools never hold more than THREADS
# threads in all.
.NOTPARALLEL:

LEVEL          ?= cgra_cluster
THREADS        ?= 8

# ==========================================================================
# Kit
# ==========================================================================

PDK_ROOT       ?= /opt/pdk
FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/sky130hd
TECH_LEF       := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF       := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LIB_DIR   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB       := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM           := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR       := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CORNERS        := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RCX_RULES_DIR  := $(PDK_ROOT)/sky130A/libs.tech/openlane
GDS_TECH       := $(PLATFORM_DIR)/sky130hd.lyt
CELL_GDS       := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds

# Enable flops have slow scan twins, and the rest are kept off the kit's list.
DONT_USE_CELLS := *probe* *lpflow* *edfxtp* *edfxbp* *sedf*

# ==========================================================================
# Levels
# ==========================================================================

# Sources of each level, as its sign-off description lists them
rtl_files_of    = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
RTL_FILES_cgra_cluster ?= $(call rtl_files_of,cgra_cluster)
RTL_FILES_inola_cgra   ?= $(call rtl_files_of,inola_cgra)
SDC_DIR        ?= /opt/signoff

TOP_cgra_cluster        := cgra_cluster
BLACKBOXES_cgra_cluster :=
SDC_cgra_cluster        ?= constraints/cgra_cluster/func.sdc
SYNTH_LIBS_cgra_cluster := $(SLOW_LIB)
MACRO_LEFS_cgra_cluster :=
MACRO_LIBS_cgra_cluster :=
MACRO_FILES_cgra_cluster :=
MACRO_GDS_cgra_cluster  :=
SYNTH_FILES_cgra_cluster :=

TOP_inola_cgra          := inola_cgra
BLACKBOXES_inola_cgra   := cgra_cluster
SDC_inola_cgra          ?= constraints/inola_cgra/func.sdc
KIT_inola_cgra          := build/inola_cgra/kit
ABSTRACT_DIR            := build/cgra_cluster/abstract
SRAM_LIB_COPY           := $(KIT_inola_cgra)/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF_COPY           := $(KIT_inola_cgra)/$(SRAM).lef
ABSTRACT_LEF            := $(ABSTRACT_DIR)/cgra_cluster.lef
ABSTRACT_LIBS           := $(foreach corner,$(CORNERS),$(ABSTRACT_DIR)/cgra_cluster_$(corner).lib)
SYNTH_LIBS_inola_cgra   := $(SLOW_LIB) $(SRAM_LIB_COPY)
MACRO_LEFS_inola_cgra   := $(SRAM_LEF_COPY) $(ABSTRACT_LEF)
MACRO_LIBS_inola_cgra   := $(SRAM_LIB_COPY) $(ABSTRACT_DIR)/cgra_cluster_%CORNER%.lib
MACRO_FILES_inola_cgra  := $(SRAM_LIB_COPY) $(SRAM_LEF_COPY) $(ABSTRACT_LEF) $(ABSTRACT_LIBS)
MACRO_GDS_inola_cgra    := $(SRAM_DIR)/gds/$(SRAM).gds build/cgra_cluster/6_final.gds
SYNTH_FILES_inola_cgra  := $(SRAM_LIB_COPY)

# ==========================================================================
# Targets
# ==========================================================================

.PHONY: synth floorplan place cts route finish grt abstract flow pictures clean-level FORCE

synth:     build/$(LEVEL)/1_synth.v
floorplan: build/$(LEVEL)/2_floorplan.odb
place:     build/$(LEVEL)/3_place.odb
cts:       build/$(LEVEL)/4_cts.odb
route:     build/$(LEVEL)/5_route.odb
finish:    build/$(LEVEL)/6_final.gds
grt:       build/inola_cgra/4_grt.odb
abstract:  $(ABSTRACT_LEF) $(ABSTRACT_LIBS)

# Each level goes as far as its stage scripts do: to GDS once it has a
# final stage, and the top to its trial global route until it routes.
last_stage = $(or $(if $(wildcard flow/$(1)/finish.tcl),build/$(1)/6_final.gds), \
  $(if $(wildcard flow/$(1)/route.tcl),build/$(1)/5_route.odb), \
  $(if $(wildcard flow/$(1)/cts.tcl),build/$(1)/4_cts.odb), \
  build/$(1)/3_place.odb)
TOP_TRIAL_ROUTE := $(if $(wildcard flow/inola_cgra/route.tcl),,build/inola_cgra/4_grt.odb)
flow:      $(call last_stage,cgra_cluster) abstract $(call last_stage,inola_cgra) $(TOP_TRIAL_ROUTE)

PICTURES := runs/cgra_cluster_place.png runs/cgra_cluster_route.png runs/inola_cgra_place.png \
  runs/inola_cgra_congestion.png
pictures:  $(PICTURES)

clean-level:
	rm -rf build/$(LEVEL)

# ==========================================================================
# Stamps and stage runs
# ==========================================================================

# A stamp holds a hash of its input files and settings, and is rewritten
# only when that hash changes, so stages follow content rather than dates.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(2)'; sha1sum $(1); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# One step of one level, with its log and run time
define run_step
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "== $(1): $(2)"
	@start=$$(date +%s); \
	if ! $(3) > build/$(1)/logs/$(2).log 2>&1; then \
	  tail -40 build/$(1)/logs/$(2).log; echo "== $(1): $(2) failed, see build/$(1)/logs/$(2).log"; exit 1; \
	fi; \
	echo "runtime_s $$(( $$(date +%s) - start ))" > build/$(1)/reports/$(2)_runtime.txt; \
	echo "== $(1): $(2) done in $$(( $$(date +%s) - start )) s"

endef

flow_env = BUILD_DIR=build/$(1) REPORT_DIR=build/$(1)/reports THREADS=$(THREADS) \
  SDC_FILE=$(SDC_$(1)) SDC_DIR=$(SDC_DIR) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
  CELL_LIB_DIR=$(CELL_LIB_DIR) PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_DIR=$(ABSTRACT_DIR) \
  MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  RCX_RULES_DIR=$(RCX_RULES_DIR) GDS_TECH=$(GDS_TECH) GDS_FILES="$(CELL_GDS) $(MACRO_GDS_$(1))"

# A stage's stamp takes the level's settings and shared scripts as well as
# its own, so that an edit to any of them runs the stage again.
FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))
stage_scripts = $(FLOW_COMMON) $(wildcard $(foreach name,settings settings_band geometry $(2),flow/$(1)/$(name).tcl))

# ==========================================================================
# Synthesis
# ==========================================================================

build/%/stamps/synth.sum: $$(SYNTH_FILES_$$*) FORCE
	$(call stamp,$(RTL_FILES_$*) $(SDC_$*) $(SYNTH_SCRIPT) $(SYNTH_LIBS_$*),$(TOOL_SETTINGS) $(TOP_$*) $(BLACKBOXES_$*) $(DONT_USE_CELLS))

build/%/1_synth.v: build/%/stamps/synth.sum
	@rm -f $@
	$(call run_step,$*,synth,DESIGN_TOP=$(TOP_$*) SYNTH_OUT_DIR=build/$* REPORT_DIR=build/$*/reports \
	  THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS_$*)" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" BLACKBOXES="$(BLACKBOXES_$*)" RTL_FILES="$(RTL_FILES_$*)" \
	  SDC_FILE=$(SDC_$*) SDC_DIR=$(SDC_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH_RUN))
	@test -s $@

# ==========================================================================
# Floorplan, placement and trial global route
# ==========================================================================

build/%/stamps/floorplan.sum: build/%/1_synth.v $$(MACRO_FILES_$$*) FORCE
	$(call stamp,$< $(SDC_$*) $(MACRO_FILES_$*) $(call stage_scripts,$*,floorplan pins pdn scan_swap),$(TOOL_SETTINGS) $(THREADS))

build/%/2_floorplan.odb: build/%/stamps/floorplan.sum
	@rm -f $@
	$(call run_step,$*,floorplan,$(call flow_env,$*) $(PNR_RUN) flow/$*/floorplan.tcl)
	@test -s $@

build/%/stamps/place.sum: build/%/2_floorplan.odb FORCE
	$(call stamp,$< $(SDC_$*) $(MACRO_FILES_$*) $(call stage_scripts,$*,place scan_stitch),$(TOOL_SETTINGS) $(THREADS))

build/%/3_place.odb: build/%/stamps/place.sum
	@rm -f $@
	$(call run_step,$*,place,$(call flow_env,$*) $(PNR_RUN) flow/$*/place.tcl)
	@test -s $@

build/%/stamps/grt.sum: build/%/3_place.odb FORCE
	$(call stamp,$< $(SDC_$*) $(MACRO_FILES_$*) $(call stage_scripts,$*,grt),$(TOOL_SETTINGS) $(THREADS))

# The overflow table of the route's log and a map of the overflowed gcells
# go beside the timing reports.
build/%/4_grt.odb: build/%/stamps/grt.sum
	@rm -f $@
	$(call run_step,$*,grt,$(call flow_env,$*) $(PNR_RUN) flow/$*/grt.tcl)
	@test -s $@
	@sed -n '/Final congestion report/,/^Total/p' build/$*/logs/grt.log > build/$*/reports/4_grt_layers.txt
	@test -s build/$*/reports/4_grt_layers.txt
	$(TCLSH) flow/common/congestion_map.tcl build/$*/4_grt.def "$(MACRO_LEFS_$*)" \
	  build/$*/reports/4_grt_congestion.rpt build/$*/reports/4_grt_congestion.png build/$*/reports/4_grt_overflow.txt
	@cat build/$*/reports/4_grt_overflow.txt

# ==========================================================================
# Clock tree, routing and final stage
# ==========================================================================

build/%/stamps/cts.sum: build/%/3_place.odb FORCE
	$(call stamp,$< $(SDC_$*) $(MACRO_FILES_$*) $(call stage_scripts,$*,cts clocks),$(TOOL_SETTINGS) $(THREADS))

build/%/4_cts.odb: build/%/stamps/cts.sum
	@rm -f $@
	$(call run_step,$*,cts,$(call flow_env,$*) $(PNR_RUN) flow/$*/cts.tcl)
	@test -s $@

build/%/stamps/route.sum: build/%/4_cts.odb FORCE
	$(call stamp,$< $(SDC_$*) $(MACRO_FILES_$*) $(call stage_scripts,$*,route clocks),$(TOOL_SETTINGS) $(THREADS))

# The congestion map of the route's global route goes beside its reports.
build/%/5_route.odb: build/%/stamps/route.sum
	@rm -f $@
	$(call run_step,$*,route,$(call flow_env,$*) $(PNR_RUN) flow/$*/route.tcl)
	@test -s $@
	$(TCLSH) flow/common/congestion_map.tcl build/$*/5_route.def "$(MACRO_LEFS_$*)" \
	  build/$*/reports/5_route_congestion.rpt build/$*/reports/5_route_congestion.png build/$*/reports/5_route_overflow.txt
	@cat build/$*/reports/5_route_overflow.txt

build/%/stamps/finish.sum: build/%/5_route.odb $$(MACRO_GDS_$$*) FORCE
	$(call stamp,$< $(SDC_$*) $(MACRO_FILES_$*) $(MACRO_GDS_$*) flow/common/gds_pins.py \
	  $(call stage_scripts,$*,finish clocks),$(TOOL_SETTINGS) $(THREADS))

# The final stage writes its stream as 6_final_stream.gds, and a copy with
# its pin shapes also on drawn metal becomes 6_final.gds, so that the wires
# of the level above meet metal at every pin.
build/%/6_final.odb build/%/6_final.gds: build/%/stamps/finish.sum
	@rm -f build/$*/6_final.odb build/$*/6_final.gds
	$(call run_step,$*,finish,$(call flow_env,$*) $(PNR_RUN) flow/$*/finish.tcl)
	@test -s build/$*/6_final.odb
	$(GDS_EDIT_RUN) flow/common/gds_pins.py build/$*/6_final_stream.gds build/$*/6_final.gds
	@rm -f build/$*/6_final_stream.gds

# ==========================================================================
# Cluster abstract
# ==========================================================================

# The views come from the routed cluster. Each corner's view is written in
# a session of its own, since a session with several corners gives every
# view the slow clock-to-output times.
build/cgra_cluster/stamps/abstract.sum: build/cgra_cluster/6_final.odb FORCE
	$(call stamp,$< $(SDC_cgra_cluster) $(call stage_scripts,cgra_cluster,abstract),$(TOOL_SETTINGS) $(CORNERS))

$(ABSTRACT_LEF) $(ABSTRACT_LIBS) &: build/cgra_cluster/stamps/abstract.sum
	@rm -f $(ABSTRACT_LEF) $(ABSTRACT_LIBS)
	@mkdir -p $(ABSTRACT_DIR)
	$(foreach corner,$(CORNERS),$(call run_step,cgra_cluster,abstract_$(corner),$(call flow_env,cgra_cluster) CORNER=$(corner) $(PNR_RUN) flow/cgra_cluster/abstract.tcl))
	@for view in $(ABSTRACT_LEF) $(ABSTRACT_LIBS); do test -s $$view || { echo "missing $$view"; exit 1; }; done

# ==========================================================================
# Run-time copies of the SRAM views
# ==========================================================================

# The SRAM's 0.04 ns slew limit on its address and mask pins is met by no
# cell and stops repair, so the copy drops it; the constraints set a limit.
$(SRAM_LIB_COPY): $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# Antenna gate area on every input pin, which the SRAM's own view lacks
$(SRAM_LEF_COPY): $(SRAM_DIR)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '/^ *PIN /{input = 0} /DIRECTION INPUT/{input = 1} \
	  {print} input && /DIRECTION INPUT/{print "      ANTENNAGATEAREA 0.06 ;"}' $< > $@

# ==========================================================================
# Pictures
# ==========================================================================

runs/%_place.png: build/%/3_place.odb
	@mkdir -p runs build/$*/logs
	DEF_FILE=build/$*/3_place.def IMAGE_FILE=$@ TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  MACRO_LEFS="$(MACRO_LEFS_$*)" $(VIEWER_RUN) flow/common/picture.tcl > build/$*/logs/picture.log 2>&1

# The routed picture is drawn small, from the final DEF.
runs/%_route.png: build/%/6_final.gds
	@mkdir -p runs build/$*/logs
	DEF_FILE=build/$*/6_final.def IMAGE_FILE=$@ TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  MACRO_LEFS="$(MACRO_LEFS_$*)" $(VIEWER_RUN) flow/common/route_picture.tcl > build/$*/logs/route_picture.log 2>&1

runs/inola_cgra_congestion.png: build/inola_cgra/4_grt.odb
	@mkdir -p runs
	cp build/inola_cgra/reports/4_grt_congestion.png $@
