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

.PHONY: synth floorplan place cts route finish grt abstract spef flow signoff pictures clean-level FORCE

synth:     build/$(LEVEL)/1_synth.v
floorplan: build/$(LEVEL)/2_floorplan.odb
place:     build/$(LEVEL)/3_place.odb
cts:       build/$(LEVEL)/4_cts.odb
route:     build/$(LEVEL)/5_route.odb
finish:    build/$(LEVEL)/6_final.gds
grt:       build/inola_cgra/4_grt.odb
abstract:  $(ABSTRACT_LEF) $(ABSTRACT_LIBS)

# Extracted parasitics of each final layout at every corner
spef_files = $(foreach corner,$(CORNERS),build/$(1)/6_final_$(corner).spef)
FINAL_SPEFS := $(foreach level,cgra_cluster inola_cgra,$(if $(wildcard flow/$(level)/finish.tcl),$(call spef_files,$(level))))
spef:      $(FINAL_SPEFS)

# Each level goes as far as its stage scripts do: to GDS once it has a
# final stage, and the top to its trial global route until it routes.
last_stage = $(or $(if $(wildcard flow/$(1)/finish.tcl),build/$(1)/6_final.gds), \
  $(if $(wildcard flow/$(1)/route.tcl),build/$(1)/5_route.odb), \
  $(if $(wildcard flow/$(1)/cts.tcl),build/$(1)/4_cts.odb), \
  build/$(1)/3_place.odb)
TOP_TRIAL_ROUTE := $(if $(wildcard flow/inola_cgra/route.tcl),,build/inola_cgra/4_grt.odb)
flow:      $(call last_stage,cgra_cluster) abstract $(call last_stage,inola_cgra) $(TOP_TRIAL_ROUTE) spef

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
  RCX_RULES_DIR=$(RCX_RULES_DIR)

# A stage's scripts: the common procedures, the level's settings and shared
# procedures (settings*.tcl, geometry.tcl), and the scripts that the stage
# itself sources, named after it. The extraction and picture scripts read
# only finished layouts, so no stage stamp counts them.
FLOW_COMMON := $(filter-out flow/common/spef.tcl flow/common/picture.tcl flow/common/route_picture.tcl \
  flow/common/congestion_map.tcl,$(sort $(wildcard flow/common/*.tcl))) $(PNR_HOOKS)
stage_scripts = $(FLOW_COMMON) $(sort $(wildcard flow/$(1)/settings*.tcl flow/$(1)/geometry.tcl)) \
  $(wildcard $(foreach name,$(2),flow/$(1)/$(name).tcl flow/$(1)/$(name).py))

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
	$(call stamp,$< $(SDC_$*) $(wildcard constraints/$*/*.sdc) $(MACRO_FILES_$*) $(call stage_scripts,$*,floorplan pins pdn scan_swap),$(TOOL_SETTINGS) $(THREADS))

build/%/2_floorplan.odb: build/%/stamps/floorplan.sum
	@rm -f $@
	$(call run_step,$*,floorplan,$(call flow_env,$*) $(PNR_RUN) flow/$*/floorplan.tcl)
	@test -s $@

build/%/stamps/place.sum: build/%/2_floorplan.odb FORCE
	$(call stamp,$< $(SDC_$*) $(wildcard constraints/$*/*.sdc) $(MACRO_FILES_$*) $(call stage_scripts,$*,place scan_stitch),$(TOOL_SETTINGS) $(THREADS))

build/%/3_place.odb: build/%/stamps/place.sum
	@rm -f $@
	$(call run_step,$*,place,$(call flow_env,$*) $(PNR_RUN) flow/$*/place.tcl)
	@test -s $@

build/%/stamps/grt.sum: build/%/3_place.odb FORCE
	$(call stamp,$< $(SDC_$*) $(wildcard constraints/$*/*.sdc) $(MACRO_FILES_$*) $(call stage_scripts,$*,grt),$(TOOL_SETTINGS) $(THREADS))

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
	$(call stamp,$< $(SDC_$*) $(wildcard constraints/$*/*.sdc) $(MACRO_FILES_$*) $(call stage_scripts,$*,cts clocks),$(TOOL_SETTINGS) $(THREADS))

build/%/4_cts.odb: build/%/stamps/cts.sum
	@rm -f $@
	$(call run_step,$*,cts,$(call flow_env,$*) $(PNR_RUN) flow/$*/cts.tcl)
	@test -s $@

build/%/stamps/route.sum: build/%/4_cts.odb FORCE
	$(call stamp,$< $(SDC_$*) $(wildcard constraints/$*/*.sdc) $(MACRO_FILES_$*) $(call stage_scripts,$*,route clocks),$(TOOL_SETTINGS) $(THREADS))

# The congestion map of the route's global route goes beside its reports.
build/%/5_route.odb: build/%/stamps/route.sum
	@rm -f $@
	$(call run_step,$*,route,$(call flow_env,$*) $(PNR_RUN) flow/$*/route.tcl)
	@test -s $@
	$(TCLSH) flow/common/congestion_map.tcl build/$*/5_route.def "$(MACRO_LEFS_$*)" \
	  build/$*/reports/5_route_congestion.rpt build/$*/reports/5_route_congestion.png build/$*/reports/5_route_overflow.txt
	@cat build/$*/reports/5_route_overflow.txt

build/%/stamps/finish.sum: build/%/5_route.odb $$(MACRO_GDS_$$*) FORCE
	$(call stamp,$< $(SDC_$*) $(wildcard constraints/$*/*.sdc) $(MACRO_FILES_$*) $(MACRO_GDS_$*) flow/common/gds_pins.py flow/common/merge_gds.py \
	  $(call stage_scripts,$*,finish clocks metal_holes),$(TOOL_SETTINGS) $(THREADS))

# The final stage writes the database, DEF and netlist. The layout tool then
# merges the DEF with the layouts of the kit's cells and the macros into
# 6_final_stream.gds, fills the metal holes where the level has a script
# for them, and writes a copy with the pin shapes also on drawn metal as
# 6_final.gds, so that the wires of the level above meet metal at every pin.
build/%/6_final.odb: build/%/stamps/finish.sum
	@rm -f build/$*/6_final.odb build/$*/6_final.gds build/$*/6_final_stream.gds
	$(call run_step,$*,finish,$(call flow_env,$*) $(PNR_RUN) flow/$*/finish.tcl)
	@test -s build/$*/6_final.odb
	$(GDS_EDIT_RUN) flow/common/merge_gds.py $(GDS_TECH) $(TOP_$*) build/$*/6_final.def build/$*/6_final_stream.gds \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS_$*) --gds $(CELL_GDS) $(MACRO_GDS_$*) > build/$*/logs/merge_gds.log 2>&1 \
	  || { cat build/$*/logs/merge_gds.log; exit 1; }
	@tail -1 build/$*/logs/merge_gds.log
	$(if $(wildcard flow/$*/metal_holes.py),$(GDS_EDIT_RUN) flow/$*/metal_holes.py build/$*/6_final_stream.gds)
	$(GDS_EDIT_RUN) flow/common/gds_pins.py build/$*/6_final_stream.gds build/$*/6_final.gds
	@rm -f build/$*/6_final_stream.gds

# The stream is written by the final stage's recipe, after the database. A
# rule of its own, rather than a second target of that recipe, keeps make
# from running the final stage again when only the extraction has run.
build/%/6_final.gds: build/%/6_final.odb
	@test -s $@ || { echo "no $@: run the final stage again"; exit 1; }

# ==========================================================================
# Extracted parasitics
# ==========================================================================

# Each corner is extracted in a session of its own, with the kit's rules of
# its end of the process, from the final database.
build/%/stamps/spef.sum: build/%/6_final.odb FORCE
	$(call stamp,$< flow/common/spef.tcl flow/common/setup.tcl flow/common/backend.tcl $(PNR_HOOKS),$(TOOL_SETTINGS) $(CORNERS))

# One rule for each corner, each after the one before it. Make takes every
# later user of a stamp that it has checked in the same run as out of date,
# so only the first corner reads the stamp.
define spef_rule
build/%/6_final_$(1).spef: $(2)
	@rm -f $$@
	$$(call run_step,$$*,spef_$(1),$$(call flow_env,$$*) CORNER=$(1) $$(PNR_RUN) flow/common/spef.tcl)
	@test -s $$@ || { echo "missing $$@"; exit 1; }
endef
$(foreach n,$(shell seq $(words $(CORNERS))),$(eval $(call spef_rule,$(word $(n),$(CORNERS)),$(if \
  $(filter 1,$(n)),build/%/stamps/spef.sum,build/%/6_final_$(word $(shell expr $(n) - 1),$(CORNERS)).spef))))

# ==========================================================================
# Cluster abstract
# ==========================================================================

# The views come from the routed cluster. Each corner's view is written in
# a session of its own, since a session with several corners gives every
# view the slow clock-to-output times.
build/cgra_cluster/stamps/abstract.sum: build/cgra_cluster/6_final.odb FORCE
	$(call stamp,$< $(SDC_cgra_cluster) $(wildcard constraints/cgra_cluster/*.sdc) $(call stage_scripts,cgra_cluster,abstract),$(TOOL_SETTINGS) $(CORNERS))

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

# ==========================================================================
# Sign-off of every level and the project's own checks
# ==========================================================================

# Both levels are built again from nothing, then signed off, cluster first,
# since the top's run reads the cluster's verdict under build/signoff. A
# failed step does not stop the run: every step leaves its log and a line
# of the summary, and the target fails if any step did. A sign-off run
# whose misses all stand in signoff/pending says SIGNOFF OPEN and passes
# as a step, but only SIGNOFF PASS at both levels signs the design off.
SIGNOFF_LOGS := build/signoff-all
SIGNOFF_JOBS ?=
# SIGNOFF_RECORD=1 writes both runs' figures to runs/signoff.csv, which
# later runs are compared with, and SIGNOFF_RELEASE=1 applies the release
# bars, under which an open item fails. A release run compares its figures
# with the record, so the two go in runs of their own.
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=
signoff_run   = signoff run $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) $(if $(SIGNOFF_RECORD),--record) \
  $(if $(SIGNOFF_RELEASE),--release) signoff/$(1).toml --out build/signoff/$(1)

# One step: its log, and a summary line with its result and last line
define signoff_step
	@echo "== signoff: $(1)"; \
	start=$$(date +%s); \
	if $(2) > $(SIGNOFF_LOGS)/$(3).log 2>&1; then result=passed; else result=FAILED; fi; \
	last=$$(grep -v '^\s*$$' $(SIGNOFF_LOGS)/$(3).log | tail -1 | cut -c 1-100); \
	printf '%-26s %-7s %6s s  %s\n' '$(1)' $$result $$(( $$(date +%s) - start )) "$$last" >> $(SIGNOFF_LOGS)/summary.txt; \
	echo "== signoff: $(1) $$result, see $(SIGNOFF_LOGS)/$(3).log"

endef

signoff:
	@if [ -n "$(SIGNOFF_RECORD)" ] && [ -n "$(SIGNOFF_RELEASE)" ]; then \
	  echo "signoff: SIGNOFF_RECORD and SIGNOFF_RELEASE go in runs of their own"; exit 1; fi
	rm -rf build/cgra_cluster build/inola_cgra build/flat $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@printf '%-26s %-7s %8s  %s\n' step result time "last line of the log" > $(SIGNOFF_LOGS)/summary.txt
	$(call signoff_step,flow cgra_cluster,$(MAKE) finish LEVEL=cgra_cluster THREADS=$(THREADS),flow_cgra_cluster)
	$(call signoff_step,abstract cgra_cluster,$(MAKE) abstract THREADS=$(THREADS),abstract_cgra_cluster)
	$(call signoff_step,flow inola_cgra,$(MAKE) finish LEVEL=inola_cgra THREADS=$(THREADS),flow_inola_cgra)
	$(call signoff_step,extraction,$(MAKE) spef THREADS=$(THREADS),spef)
	$(call signoff_step,sign-off cgra_cluster,$(call signoff_run,cgra_cluster),signoff_cgra_cluster)
	$(call signoff_step,sign-off inola_cgra,$(call signoff_run,inola_cgra),signoff_inola_cgra)
	$(call signoff_step,flat timing,THREADS=$(THREADS) scripts/flat_timing.sh all,flat_timing)
	$(call signoff_step,scan shift,THREADS=$(THREADS) scripts/sim_scan_shift.sh cgra_cluster inola_cgra,scan_shift)
	$(call signoff_step,four-state reset,THREADS=$(THREADS) scripts/sim_four_state.sh rtl netlist,four_state)
	$(call signoff_step,reset copies,THREADS=$(THREADS) scripts/sim_reset_copies.sh,reset_copies)
	$(call signoff_step,netlist bench,THREADS=$(THREADS) scripts/sim_netlist_bench.sh,netlist_bench)
	$(call signoff_step,equivalence cgra_cluster,scripts/equiv.sh cgra_cluster,equiv_cgra_cluster)
	$(call signoff_step,equivalence inola_cgra,scripts/equiv.sh inola_cgra,equiv_inola_cgra)
	$(call signoff_step,floorplan cgra_cluster,scripts/check_floorplan.sh cgra_cluster,floorplan_cgra_cluster)
	$(call signoff_step,floorplan inola_cgra,scripts/check_floorplan.sh inola_cgra,floorplan_inola_cgra)
	$(call signoff_step,cluster utilization,scripts/cluster_utilization.sh,utilization)
	@echo
	@cat $(SIGNOFF_LOGS)/summary.txt
	@if grep -q ' FAILED ' $(SIGNOFF_LOGS)/summary.txt; then \
	  echo "signoff: not signed off, $$(grep -c ' FAILED ' $(SIGNOFF_LOGS)/summary.txt) steps failed"; \
	  exit 1; \
	elif grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/signoff_cgra_cluster.log \
	  && grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/signoff_inola_cgra.log \
	  && ! grep -q '^OPEN ' $(SIGNOFF_LOGS)/*.log; then \
	  echo "signoff: signed off, SIGNOFF PASS at both levels, and every check passed"; \
	else \
	  echo "signoff: not signed off, the open items stand in signoff/pending"; \
	fi

# ==========================================================================
# Exceptions table
# ==========================================================================

# The specification's table of timing exceptions, with the endpoints that
# each covers in the sign-off runs under build/signoff. COMMIT names the
# commit that those runs read.
.PHONY: exceptions
exceptions:
	@test -n "$(COMMIT)" || { echo "exceptions: give COMMIT, the commit of the sign-off runs"; exit 1; }
	python3 scripts/exception_table.py $(COMMIT) build/signoff/cgra_cluster build/signoff/inola_cgra --out doc/exceptions.rst

# ==========================================================================
# Power breakdown
# ==========================================================================

# Power of both levels' sign-off runs under build/signoff by part, with
# the load counts of scripts/load_enables.sh where they have been taken.
# The cluster's sign-off takes its activity from u_cluster0 of the bench.
.PHONY: power-breakdown
LOAD_COUNTS := build/load_enables/workload.txt
power-breakdown:
	python3 scripts/power_breakdown.py build/signoff/cgra_cluster/power/instances.tsv \
	  $(if $(wildcard $(LOAD_COUNTS)),--enables $(LOAD_COUNTS) --within u_cluster0)
	python3 scripts/power_breakdown.py build/signoff/inola_cgra/power/instances.tsv \
	  $(if $(wildcard $(LOAD_COUNTS)),--enables $(LOAD_COUNTS))

# ==========================================================================
# Hand-off views
# ==========================================================================

# The views are taken from the final layouts and parasitics as they stand
# in build/, which make flow and make spef write. This target rebuilds no
# layout, so that the views are those of the layouts that were signed off,
# and it stops where one of them is missing. The pin order and long-bus
# tables also go into doc/, where the integration notes and the bus plan
# include them.
VIEWS_DIR      := build/views
VIEW_LEVELS    := cgra_cluster inola_cgra
VIEW_MODES     := func shift
view_build      = build/$(1)
VIEW_ABSTRACT_DIR  := $(call view_build,cgra_cluster)/abstract
VIEW_ABSTRACT_LEF  := $(VIEW_ABSTRACT_DIR)/cgra_cluster.lef
VIEW_ABSTRACT_LIBS := $(foreach corner,$(CORNERS),$(VIEW_ABSTRACT_DIR)/cgra_cluster_$(corner).lib)
final_views     = $(call view_build,$(1))/6_final.def $(call view_build,$(1))/6_final.v $(call view_build,$(1))/6_final.gds \
  $(call spef_files,$(1))
VIEW_SOURCES   := $(foreach level,$(VIEW_LEVELS),$(call final_views,$(level))) $(call view_build,inola_cgra)/6_final.odb \
  $(VIEW_ABSTRACT_LEF) $(VIEW_ABSTRACT_LIBS) $(VIEW_ABSTRACT_DIR)/cgra_cluster_views.sdc $(SRAM_LIB_COPY) $(SRAM_LEF_COPY)
VIEW_SCRIPTS   := flow/inola_cgra/abstract.tcl flow/inola_cgra/settings.tcl flow/common/setup.tcl \
  flow/common/backend.tcl $(PNR_HOOKS) $(wildcard scripts/def_view.py scripts/pin_order.py scripts/bus_layers.py \
  scripts/check_lef.py scripts/check_gds.py scripts/check_pin_order.py scripts/check_timing_model.* scripts/check_views.sh)
# Timing models of the top for each mode; the functional ones keep the
# plain name.
model_name      = inola_cgra$(if $(filter-out func,$(1)),_$(1))
TOP_MODELS     := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),$(VIEWS_DIR)/inola_cgra/$(call model_name,$(mode))_$(corner).lib))
VIEW_LEFS      := $(CELL_LEF) $(SRAM_LEF_COPY) $(VIEW_ABSTRACT_LEF)

.PHONY: views

views: $(VIEWS_DIR)/checks/summary.txt

# Layout, netlist, parasitics and constraints of one level, as read
define copy_level_views
	@mkdir -p $(VIEWS_DIR)/$(1)
	cp $(call view_build,$(1))/6_final.gds $(VIEWS_DIR)/$(1)/$(1).gds
	cp $(call view_build,$(1))/6_final.v $(VIEWS_DIR)/$(1)/$(1).v
	$(foreach corner,$(CORNERS),cp $(call view_build,$(1))/6_final_$(corner).spef $(VIEWS_DIR)/$(1)/$(1)_$(corner).spef
	)$(foreach mode,$(VIEW_MODES),cp constraints/$(1)/$(mode).sdc $(VIEWS_DIR)/$(1)/$(1)_$(mode).sdc
	)
endef

# Words that name the layout a generated table comes from
layout_run = final layout of $$(date -u -r $(call view_build,$(1))/6_final.def +%Y-%m-%dT%H:%MZ)

$(VIEWS_DIR)/stamps/sources.sum: FORCE
	@for file in $(VIEW_SOURCES); do \
	  test -s $$file || { echo "views: no $$file, which make flow and make spef write"; exit 1; }; \
	done
	$(call stamp,$(VIEW_SOURCES) $(wildcard constraints/*/*.sdc) $(VIEW_SCRIPTS),$(TOOL_SETTINGS) $(CORNERS))

# LEF abstract and timing models of the top, one session for each mode and
# corner, on the extracted parasitics of the corner. Each model reads its
# mode's constraints, whose SDC_FILE comes after the one of flow_env and
# so wins.
$(VIEWS_DIR)/inola_cgra/inola_cgra.lef $(TOP_MODELS) &: $(VIEWS_DIR)/stamps/sources.sum
	@rm -f $(VIEWS_DIR)/inola_cgra/inola_cgra.lef $(TOP_MODELS)
	@mkdir -p $(VIEWS_DIR)/inola_cgra
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),$(call run_step,views,model_$(mode)_$(corner), \
	  $(call flow_env,inola_cgra) SDC_FILE=constraints/inola_cgra/$(mode).sdc MODE=$(mode) CORNER=$(corner) \
	  VIEWS_DIR=$(VIEWS_DIR)/inola_cgra $(PNR_RUN) flow/inola_cgra/abstract.tcl)))
	@for view in $(VIEWS_DIR)/inola_cgra/inola_cgra.lef $(TOP_MODELS); do test -s $$view || { echo "missing $$view"; exit 1; }; done

# The remaining views of both levels, the cluster's as the top reads them,
# and the generated tables.
$(VIEWS_DIR)/manifest.txt: $(VIEWS_DIR)/inola_cgra/inola_cgra.lef $(TOP_MODELS)
	@rm -f $@
	$(call copy_level_views,inola_cgra)
	$(call copy_level_views,cgra_cluster)
	cp $(VIEW_ABSTRACT_LEF) $(VIEW_ABSTRACT_LIBS) $(VIEWS_DIR)/cgra_cluster/
	cp $(VIEW_ABSTRACT_DIR)/cgra_cluster_views.sdc $(VIEWS_DIR)/cgra_cluster/cgra_cluster_model.sdc
	$(PYTHON) scripts/pin_order.py $(call view_build,inola_cgra)/6_final.def $(VIEWS_DIR)/inola_cgra/pin_order.rst \
	  --run "$(call layout_run,inola_cgra)"
	$(PYTHON) scripts/pin_order.py $(call view_build,cgra_cluster)/6_final.def $(VIEWS_DIR)/cgra_cluster/pin_order.rst \
	  --run "$(call layout_run,cgra_cluster)"
	$(PYTHON) scripts/bus_layers.py $(call view_build,inola_cgra)/6_final.def $(VIEWS_DIR)/inola_cgra/bus_layers.rst \
	  --lef $(VIEW_LEFS) --run "$(call layout_run,inola_cgra)"
	cp $(VIEWS_DIR)/inola_cgra/pin_order.rst doc/integration_pins.rst
	cp $(VIEWS_DIR)/inola_cgra/bus_layers.rst doc/bus_plan_layers.rst
	@cd $(VIEWS_DIR) && find $(VIEW_LEVELS) -type f | sort | xargs sha1sum > manifest.txt.new && mv manifest.txt.new manifest.txt
	@echo "views: $$(wc -l < $@) files in $(VIEWS_DIR), listed in $@"

# Each view checked against its source; a failed check fails the target.
$(VIEWS_DIR)/checks/summary.txt: $(VIEWS_DIR)/manifest.txt
	@rm -f $@
	THREADS=$(THREADS) scripts/check_views.sh $(VIEWS_DIR)
