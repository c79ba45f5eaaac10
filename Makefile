LEVEL ?= ivf_bank
LEVELS := ivf_bank ivf_probe ivf_engine
PARTITIONS := ivf_bank ivf_probe

OUT := build/$(LEVEL)
LIB_DIR := build/lib
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SDC := constraints/$(LEVEL).sdc
THREADS := 4
ECO := 1

# Each tool run adds its time and peak memory to the level's stage_times.txt.
STAGE_TIME = /usr/bin/time -a -o $(OUT)/logs/stage_times.txt -f "$(notdir $@) %e s %M KB"
YOSYS ?= $(STAGE_TIME) yosys
OPENROAD ?= $(STAGE_TIME) openroad -no_init -no_splash -threads $(THREADS) -exit
PYTHON_EXE ?= python3

include flow/$(LEVEL)/config.mk

export LEVEL OUT LIB_DIR PLATFORM_DIR SDC THREADS MACROS BLOCKS SYNTH_PARAMS SYNTH_VT
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export FLOW_DIR := flow
export RTL_FILES

.PHONY: all partitions signoff latency handoff views synth ports floorplan pdn global_place place cts global_route route eco final gds abstract image clean_level test designs FORCE
.DELETE_ON_ERROR:

# ALL LEVELS
# The top reads the partitions' routed views, so they are built first, side by
# side at four threads each (each level's output in build/make_LEVEL.log); the
# top then runs alone at twelve. The run-time libraries are expanded once
# before, so that the two builds never write them together.
all: partitions
	$(MAKE) LEVEL=ivf_engine gds image

partitions:
	@mkdir -p build
	$(MAKE) LEVEL=ivf_bank $(LIB_DIR)/.expanded
	$(MAKE) LEVEL=ivf_bank gds abstract image > build/make_ivf_bank.log 2>&1 & bank=$$!; \
	$(MAKE) LEVEL=ivf_probe gds abstract image > build/make_ivf_probe.log 2>&1 & probe=$$!; \
	wait $$bank; bank_status=$$?; wait $$probe; probe_status=$$?; \
	echo "ivf_bank: exit $$bank_status, ivf_probe: exit $$probe_status"; \
	[ $$bank_status -eq 0 ] && [ $$probe_status -eq 0 ]

# SIGN-OFF
# Every level from a clean checkout to GDS, then signoff at each level, the
# project's own checks and the hand-off views. The partitions' signoff and own
# checks run beside the top's build; the top's signoff runs alone, for its
# memory.
signoff: partitions
	@mkdir -p build/checks
	rm -f build/checks/partitions.result
	scripts/run_signoff.sh partitions > build/checks/partitions.out 2>&1 & checks=$$!; \
	$(MAKE) LEVEL=ivf_engine gds image; top_status=$$?; \
	wait $$checks; cat build/checks/partitions.out; \
	[ $$top_status -eq 0 ] && scripts/run_signoff.sh top

# LATENCY ON THE PARTITIONS' NETLISTS
# The top's RTL with every bank and the probe taken from their final netlists, each bank's tables on each port.
latency:
	scripts/latency_netlist.py --bank build/ivf_bank/6_final.v --probe build/ivf_probe/6_final.v

synth: $(OUT)/1_synth.v
ports: $(OUT)/$(LEVEL)_ports.v
floorplan: $(OUT)/2_1_floorplan.odb
pdn: $(OUT)/2_2_pdn.odb
global_place: $(OUT)/3_1_global_place.odb
place: $(OUT)/3_place.odb
cts: $(OUT)/4_cts.odb
global_route: $(OUT)/5_1_global_route.odb
route: $(OUT)/5_2_route.odb
eco: $(OUT)/5_3_eco.odb
final: $(OUT)/6_final.odb
gds: $(OUT)/6_final.gds
abstract: $(OUT)/$(LEVEL).lef $(OUT)/$(LEVEL)_ss.lib $(OUT)/$(LEVEL)_tt.lib $(OUT)/$(LEVEL)_ff.lib \
  $(OUT)/$(LEVEL)_insertion_ss.txt $(OUT)/$(LEVEL)_insertion_tt.txt $(OUT)/$(LEVEL)_insertion_ff.txt
image: $(OUT)/3_place.png $(OUT)/6_final.png

# CONTENT STAMPS
# A stamp is rewritten only when the checksum of its prerequisites and of the
# stage's settings changes, so a stage never reruns for a new date alone.
define write_stamp
	@mkdir -p $(dir $@)
	@{ echo '$(STAMP_SETTINGS)'; md5sum $(filter-out FORCE,$^) $(STAMP_FILES); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

STAMP_SETTINGS = $(LEVEL) $(SDC) $(MACROS) $(BLOCKS) $(SYNTH_PARAMS) $(SYNTH_VT) $(THREADS)

COMMON_TCL := flow/common.tcl flow/$(LEVEL)/config.mk
# A level may bring its own clock-tree, global-route or ECO stage, which then
# stamps only that stage.
CTS_TCL := $(firstword $(wildcard flow/$(LEVEL)/cts.tcl) flow/cts.tcl)
CTS_LEVEL_TCL := $(wildcard flow/$(LEVEL)/balance.tcl flow/$(LEVEL)/gate_clones.tcl flow/$(LEVEL)/tree_figures.tcl flow/$(LEVEL)/sram_branch.tcl flow/$(LEVEL)/port_cells.tcl flow/$(LEVEL)/ready_cells.tcl flow/$(LEVEL)/flop_places.tcl \
  flow/$(LEVEL)/hold_keep.tcl)
GRT_TCL := $(firstword $(wildcard flow/$(LEVEL)/global_route.tcl) flow/global_route.tcl)
ECO_TCL := $(firstword $(wildcard flow/$(LEVEL)/eco.tcl) flow/eco.tcl)
ECO_LEVEL_TCL := $(wildcard flow/$(LEVEL)/eco_steps.tcl)
LEVEL_TCL := $(filter-out $(CTS_TCL) $(CTS_LEVEL_TCL) $(GRT_TCL) $(ECO_TCL) $(ECO_LEVEL_TCL),$(wildcard flow/$(LEVEL)/*.tcl))
SCAN_SWAP := $(wildcard scripts/scan_swap.tcl)
SCAN_STITCH := $(wildcard scripts/scan_stitch.tcl)
BLOCK_VIEWS := $(foreach block,$(BLOCKS),build/$(block)/$(block).lef build/$(block)/$(block)_ss.lib build/$(block)/$(block)_tt.lib build/$(block)/$(block)_ff.lib)
BLOCK_INSERTION := $(foreach block,$(BLOCKS),$(foreach corner,ss tt ff,build/$(block)/$(block)_insertion_$(corner).txt))

# RUN-TIME LIBRARIES
# Yosys and ABC read plain Liberty, so the kit's compressed files are expanded here.
$(LIB_DIR)/.expanded:
	@mkdir -p $(LIB_DIR)
	for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_[STF][STF]_nldm_2[12]*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) gzip -dc $$lib > $(LIB_DIR)/$$name ;; *) cp $$lib $(LIB_DIR)/$$name ;; esac; \
	done
	touch $@

# SYNTHESIS
# The top's synthesis reads only the partitions' ports, so it needs no layout
# of theirs. Their views enter at the floorplan.
BLOCK_PORTS := $(foreach block,$(BLOCKS),build/$(block)/$(block)_ports.v)

$(OUT)/synth.stamp: $(RTL_FILES) flow/synth.tcl flow/$(LEVEL)/config.mk $(BLOCK_PORTS) FORCE
	$(write_stamp)

$(OUT)/1_synth.v: $(OUT)/synth.stamp $(LIB_DIR)/.expanded
	@mkdir -p $(OUT)/logs $(OUT)/reports
	export BLOCK_PORTS="$(BLOCK_PORTS)"; \
	$(YOSYS) -q -l $(OUT)/logs/1_synth.log -c flow/synth.tcl

$(OUT)/$(LEVEL)_ports.v: $(RTL_FILES) flow/ports.tcl $(LIB_DIR)/.expanded
	@mkdir -p $(OUT)/logs
	$(YOSYS) -q -l $(OUT)/logs/1_ports.log -c flow/ports.tcl

$(BLOCK_PORTS): FORCE
	$(MAKE) LEVEL=$(word 2,$(subst /, ,$@)) OUT=build/$(word 2,$(subst /, ,$@)) \
	  SDC=constraints/$(word 2,$(subst /, ,$@)).sdc SYNTH_PARAMS= ports

$(BLOCK_VIEWS) $(BLOCK_INSERTION): FORCE
	$(MAKE) LEVEL=$(word 2,$(subst /, ,$@)) OUT=build/$(word 2,$(subst /, ,$@)) \
	  SDC=constraints/$(word 2,$(subst /, ,$@)).sdc SYNTH_PARAMS= abstract

# FLOORPLAN
$(OUT)/floorplan.stamp: $(OUT)/1_synth.v $(BLOCK_VIEWS) flow/floorplan.tcl flow/check_macros.tcl $(LEVEL_TCL) $(COMMON_TCL) $(SDC) $(SCAN_SWAP) FORCE
	$(write_stamp)

$(OUT)/2_1_floorplan.odb: $(OUT)/floorplan.stamp
	$(OPENROAD) -log $(OUT)/logs/2_1_floorplan.log flow/floorplan.tcl

# POWER GRID
$(OUT)/pdn.stamp: $(OUT)/2_1_floorplan.odb flow/pdn.tcl flow/partition_pdn.tcl flow/check_supply.tcl $(LEVEL_TCL) $(COMMON_TCL) FORCE
	$(write_stamp)

$(OUT)/2_2_pdn.odb: $(OUT)/pdn.stamp
	$(OPENROAD) -log $(OUT)/logs/2_2_pdn.log flow/pdn.tcl

# PLACEMENT
$(OUT)/global_place.stamp: $(OUT)/2_2_pdn.odb flow/global_place.tcl flow/check_macros.tcl flow/check_supply.tcl $(COMMON_TCL) $(SDC) $(SCAN_STITCH) FORCE
	$(write_stamp)

$(OUT)/3_1_global_place.odb: $(OUT)/global_place.stamp
	$(OPENROAD) -log $(OUT)/logs/3_1_global_place.log flow/global_place.tcl

$(OUT)/place.stamp: $(OUT)/3_1_global_place.odb flow/place.tcl flow/check_macros.tcl flow/check_supply.tcl $(COMMON_TCL) $(SDC) FORCE
	$(write_stamp)

$(OUT)/3_place.odb: $(OUT)/place.stamp
	$(OPENROAD) -log $(OUT)/logs/3_place.log flow/place.tcl

# CLOCK TREE
# From the tree on, the slow and fast corners are loaded together.
MULTI_CORNER := CORNERS="ss ff"

$(OUT)/cts.stamp: $(OUT)/3_place.odb $(CTS_TCL) $(CTS_LEVEL_TCL) flow/latency_trim.tcl $(COMMON_TCL) $(SDC) $(BLOCK_INSERTION) FORCE
	$(write_stamp)

$(OUT)/4_cts.odb: $(OUT)/cts.stamp
	$(MULTI_CORNER) $(OPENROAD) -log $(OUT)/logs/4_cts.log $(CTS_TCL)

# ROUTING
$(OUT)/global_route.stamp: $(OUT)/4_cts.odb $(GRT_TCL) $(wildcard flow/$(LEVEL)/hold_keep.tcl) $(COMMON_TCL) $(SDC) FORCE
	$(write_stamp)

$(OUT)/5_1_global_route.odb: $(OUT)/global_route.stamp
	$(MULTI_CORNER) $(OPENROAD) -log $(OUT)/logs/5_1_global_route.log $(GRT_TCL)

$(OUT)/route.stamp: $(OUT)/5_1_global_route.odb flow/detail_route.tcl $(COMMON_TCL) FORCE
	$(write_stamp)

$(OUT)/5_2_route.odb: $(OUT)/route.stamp
	$(MULTI_CORNER) $(OPENROAD) -log $(OUT)/logs/5_2_route.log flow/detail_route.tcl

# ECO
# The last misses are repaired on extracted parasitics. The changed nets lose
# their wires, and the detailed router then runs over the whole block again.
$(OUT)/eco.stamp: $(OUT)/5_2_route.odb $(ECO_TCL) $(ECO_LEVEL_TCL) flow/eco.tcl $(COMMON_TCL) $(SDC) FORCE
	$(write_stamp)

# A level may leave the ECO out (ECO := 0 in its config.mk, which every stamp
# of the level reads); the routed database then goes on unchanged and its
# misses stand in signoff/pending.
$(OUT)/5_3_eco.odb: $(OUT)/eco.stamp
ifeq ($(ECO),0)
	cp $(OUT)/5_2_route.odb $@
else
	$(MULTI_CORNER) $(OPENROAD) -log $(OUT)/logs/5_3_eco.log $(ECO_TCL)
endif

# FILL, NETLIST AND PARASITICS
$(OUT)/final.stamp: $(OUT)/5_3_eco.odb flow/final.tcl $(COMMON_TCL) $(SDC) FORCE
	$(write_stamp)

$(OUT)/6_final.odb $(OUT)/6_final.def $(OUT)/6_final.v $(OUT)/6_final.spef &: $(OUT)/final.stamp
	$(MULTI_CORNER) $(OPENROAD) -log $(OUT)/logs/6_final.log flow/final.tcl

# GDS
# The cells' layouts come from the kit, the partitions' from their own runs.
BLOCK_GDS := $(foreach block,$(BLOCKS),build/$(block)/6_final.gds)

$(OUT)/6_final.gds: $(OUT)/6_final.def flow/gds.py $(BLOCK_GDS)
	$(PYTHON_EXE) flow/gds.py $(LEVEL) $(OUT)/6_final.def $@ $(BLOCK_GDS) > $(OUT)/logs/6_gds.log 2>&1 || \
	  { tail -20 $(OUT)/logs/6_gds.log; rm -f $@; false; }

# ABSTRACT VIEWS
# Each corner's timing model is written in a session of its own, because with
# several corners loaded the fast view gets the slow clock-to-output.
$(OUT)/abstract.stamp: $(OUT)/6_final.odb $(OUT)/6_final.spef flow/abstract.tcl flow/insertion.tcl $(COMMON_TCL) $(SDC) FORCE
	$(write_stamp)

$(OUT)/$(LEVEL).lef $(OUT)/$(LEVEL)_ss.lib $(OUT)/$(LEVEL)_insertion_ss.txt &: $(OUT)/abstract.stamp
	CORNER=ss $(OPENROAD) -log $(OUT)/logs/7_abstract_ss.log flow/abstract.tcl

$(OUT)/$(LEVEL)_tt.lib $(OUT)/$(LEVEL)_insertion_tt.txt &: $(OUT)/abstract.stamp
	CORNER=tt $(OPENROAD) -log $(OUT)/logs/7_abstract_tt.log flow/abstract.tcl

$(OUT)/$(LEVEL)_ff.lib $(OUT)/$(LEVEL)_insertion_ff.txt &: $(OUT)/abstract.stamp
	CORNER=ff $(OPENROAD) -log $(OUT)/logs/7_abstract_ff.log flow/abstract.tcl

# LAYOUT PICTURE
$(OUT)/3_place.png: $(OUT)/3_place.odb flow/image.py
	$(PYTHON_EXE) flow/image.py $(OUT)/3_place.def $@

$(OUT)/6_final.png: $(OUT)/6_final.def flow/image.py
	$(PYTHON_EXE) flow/image.py $(OUT)/6_final.def $@

# HAND-OFF VIEWS
# Each level's views are written from its routed database as it stands, so
# make handoff starts no layout run (make and make signoff bring the layouts
# up to date first). The databases are read as files, not as prerequisites,
# and their content enters the stamps through STAMP_FILES. RUN_NAMES
# ("ivf_bank=B5 ...") names the run behind each level in the manifest.
HANDOFF := build/handoff
VIEWS := $(HANDOFF)/$(LEVEL)
HANDOFF_CORNERS := ss tt ff
RUN_NAMES ?=
BLOCK_LIBS := $(foreach block,$(BLOCKS),$(foreach corner,$(HANDOFF_CORNERS),build/$(block)/$(block)_$(corner).lib))
BLOCK_HANDOFF := $(foreach block,$(BLOCKS),$(HANDOFF)/$(block)/$(block).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(block)/$(block)_$(corner).lib))
LEVEL_VIEWS := $(VIEWS)/$(LEVEL).gds $(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS)/$(LEVEL)_$(corner).lib $(VIEWS)/$(LEVEL)_$(corner).spef) \
  $(VIEWS)/$(LEVEL)_func.sdc $(VIEWS)/$(LEVEL)_shift.sdc

handoff:
	$(foreach level,$(LEVELS),$(MAKE) LEVEL=$(level) views &&) true
	$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF) $(LEVELS) --runs "$(RUN_NAMES)"

views: $(LEVEL_VIEWS) $(VIEWS)/readback.txt

# The thread count changes no view, so it stays out of these stamps.
$(VIEWS)/%.stamp: STAMP_SETTINGS = $(LEVEL) $(SDC) $(MACROS) $(BLOCKS)

define require_files
	@for file in $(STAMP_FILES); do \
	  test -s $$file || { echo "$$file is missing, and make builds it"; exit 1; }; \
	done
endef

$(VIEWS)/gds.stamp: STAMP_FILES = $(OUT)/6_final.gds
$(VIEWS)/gds.stamp: FORCE
	$(require_files)
	$(write_stamp)

$(VIEWS)/$(LEVEL).gds: $(VIEWS)/gds.stamp
	cp $(OUT)/6_final.gds $@

$(VIEWS)/netlist.stamp: STAMP_FILES = $(OUT)/6_final.v
$(VIEWS)/netlist.stamp: FORCE
	$(require_files)
	$(write_stamp)

$(VIEWS)/$(LEVEL).v: $(VIEWS)/netlist.stamp
	cp $(OUT)/6_final.v $@

# Each corner's timing model is written in a session of its own by the same
# script as the partitions' abstracts, the top's included.
$(VIEWS)/abstract.stamp: STAMP_FILES = $(OUT)/6_final.odb $(OUT)/6_final.spef $(BLOCK_LIBS)
$(VIEWS)/abstract.stamp: flow/abstract.tcl $(COMMON_TCL) $(SDC) FORCE
	$(require_files)
	$(write_stamp)

$(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL)_ss.lib &: $(VIEWS)/abstract.stamp
	@mkdir -p $(VIEWS)/logs
	CORNER=ss VIEW_DIR=$(VIEWS) $(OPENROAD) -log $(VIEWS)/logs/abstract_ss.log flow/abstract.tcl

$(VIEWS)/$(LEVEL)_tt.lib $(VIEWS)/$(LEVEL)_ff.lib: $(VIEWS)/$(LEVEL)_%.lib: $(VIEWS)/abstract.stamp
	@mkdir -p $(VIEWS)/logs
	CORNER=$* VIEW_DIR=$(VIEWS) $(OPENROAD) -log $(VIEWS)/logs/abstract_$*.log flow/abstract.tcl

# The flow writes one SPEF, so the hand-off extracts again at each corner.
$(VIEWS)/spef.stamp: STAMP_FILES = $(OUT)/6_final.odb
$(VIEWS)/spef.stamp: flow/handoff_spef.tcl $(COMMON_TCL) FORCE
	$(require_files)
	$(write_stamp)

$(foreach corner,$(HANDOFF_CORNERS),$(VIEWS)/$(LEVEL)_$(corner).spef) &: $(VIEWS)/spef.stamp
	@mkdir -p $(VIEWS)/logs
	VIEW_DIR=$(VIEWS) $(OPENROAD) -log $(VIEWS)/logs/spef.log flow/handoff_spef.tcl

# Each mode's SDC is written as resolved on the routed database, since the
# project's SDC reach signoff's port-budget procedures by their installed path.
$(VIEWS)/sdc.stamp: STAMP_FILES = $(OUT)/6_final.odb $(OUT)/6_final.spef $(BLOCK_LIBS)
$(VIEWS)/sdc.stamp: flow/handoff_sdc.tcl $(COMMON_TCL) $(SDC) constraints/$(LEVEL)_func.sdc constraints/$(LEVEL)_shift.sdc FORCE
	$(require_files)
	$(write_stamp)

$(VIEWS)/$(LEVEL)_func.sdc $(VIEWS)/$(LEVEL)_shift.sdc: $(VIEWS)/$(LEVEL)_%.sdc: $(VIEWS)/sdc.stamp
	@mkdir -p $(VIEWS)/logs
	SDC=constraints/$(LEVEL)_$*.sdc MODE=$* VIEW_DIR=$(VIEWS) $(OPENROAD) -log $(VIEWS)/logs/sdc_$*.log flow/handoff_sdc.tcl

# READ-BACK
# Every view is read once by the tool that takes it: KLayout for the GDS,
# OpenROAD for the rest, the netlist linked against the partitions' hand-off
# views. A reader's warning fails the view.
$(VIEWS)/readback.stamp: $(LEVEL_VIEWS) $(BLOCK_HANDOFF) scripts/handoff_read.tcl scripts/handoff_gds.py FORCE
	$(write_stamp)

$(VIEWS)/readback.txt: $(VIEWS)/readback.stamp
	@mkdir -p $(VIEWS)/logs
	$(PYTHON_EXE) scripts/handoff_gds.py $(LEVEL) $(VIEWS)/$(LEVEL).gds $(VIEWS)/$(LEVEL).lef $(BLOCKS) > $@.new
	for part in abstract func shift; do \
	  PART=$$part VIEW_DIR=$(VIEWS) $(OPENROAD) scripts/handoff_read.tcl > $(VIEWS)/logs/read_$$part.log 2>&1 && \
	  grep -E '^(LEF|Liberty|netlist|SPEF|SDC) ' $(VIEWS)/logs/read_$$part.log >> $@.new || \
	  { tail -5 $(VIEWS)/logs/read_$$part.log; rm -f $@.new; exit 1; }; \
	done
	mv $@.new $@

clean_level:
	rm -rf $(OUT)

# TESTS
# What CI runs: unit tests, function sign-off at every level, the bank through
# global placement, early sign-off of every level and the project's own checks.
test:
	scripts/run_tests.sh

# Each level's design description follows the modules that its top instantiates.
designs:
	python3 scripts/make_designs.py

FORCE:
