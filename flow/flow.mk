# ----------------------------------------------------------------------------
# flow.mk  Synthesis, floorplan and placement of damavand_ris
# ----------------------------------------------------------------------------

RIS_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
RIS_BUILD ?= $(RIS_ROOT)/build/ris
RIS_GRADE ?= $(RIS_ROOT)/build/grade
RIS_CORES  = 8
TRUNK_DRAWN ?= 0
# The detailed router, its antenna rounds and the repair of the routed
# database run on 12 threads, the count that run 008 used; every other
# stage on RIS_CORES.
RIS_THREADS_5_2_route = 12

include $(RIS_ROOT)/flow/config.mk

RIS_RTL    = $(VERILOG_FILES)
RIS_SDC    = $(SDC_FILE)
RIS_ORFS   = $(RIS_BUILD)/orfs/results/sky130hd/ris/base

# ============================================================================
# Content stamps
# ============================================================================
# A stamp holds the hashes of a step's inputs and is rewritten only when one
# of them changes, so an edit that leaves a file as it was reruns nothing.
define write_stamp
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Synthesis
# ============================================================================
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(RIS_ROOT)/flow/config.mk \
            WORK_HOME=$(RIS_BUILD)/orfs \
            RIS_ROOT=$(RIS_ROOT) RIS_GRADE=$(RIS_GRADE) \
            VERILOG_FILES="$(RIS_RTL)" SDC_FILE=$(RIS_SDC) \
            NUM_CORES=$(RIS_CORES)

.PHONY: synth
synth: $(RIS_BUILD)/1_synth.odb

$(RIS_BUILD)/1_synth.stamp: $(RIS_RTL) $(RIS_SDC) $(SRAM_LEF) $(SRAM_LIB) \
                            $(RIS_ROOT)/flow/config.mk FORCE
	$(call write_stamp,$(RIS_RTL))

$(RIS_BUILD)/1_synth.odb: $(RIS_BUILD)/1_synth.stamp
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) synth
	cp $(RIS_ORFS)/1_2_yosys.v  $(RIS_BUILD)/1_synth.v
	cp $(RIS_BUILD)/orfs/reports/sky130hd/ris/base/synth_stat.txt $(RIS_BUILD)/1_synth_stat.txt
	cp $(RIS_ORFS)/1_synth.odb  $@

# ============================================================================
# OpenROAD stages
# ============================================================================
# Each stage reads the database of the stage before it and writes its own.
# $(call ris_openroad,THREADS)
ris_openroad = cd $(RIS_ROOT) && \
               RIS_BUILD=$(RIS_BUILD) RIS_SDC=$(RIS_SDC) RIS_GRADE=$(RIS_GRADE) QT_QPA_PLATFORM=offscreen \
               RIS_TRUNK_DRAWN=$(TRUNK_DRAWN) \
               SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
               openroad -no_init -no_splash -threads $(1) -exit
RIS_OPENROAD = $(call ris_openroad,$(RIS_CORES))

RIS_COMMON = $(RIS_ROOT)/flow/setup.tcl $(RIS_SDC) $(SLOW_LIB_FILES) $(FAST_LIB_FILES)

# stage name, script, database read
define ris_stage
$(RIS_BUILD)/$(1).stamp: $(RIS_BUILD)/$(3).odb $(RIS_ROOT)/flow/$(2).tcl $(RIS_COMMON) FORCE
	$$(call write_stamp,$(1))

$(RIS_BUILD)/$(1).odb: $(RIS_BUILD)/$(1).stamp
	@mkdir -p $(RIS_BUILD)/logs $(RIS_BUILD)/reports
	$(call ris_openroad,$(or $(RIS_THREADS_$(1)),$(RIS_CORES))) -log $(RIS_BUILD)/logs/$(1).log flow/$(2).tcl
endef

$(eval $(call ris_stage,2_1_floorplan,floorplan,1_synth))
$(eval $(call ris_stage,2_2_macros,macros,2_1_floorplan))
$(eval $(call ris_stage,2_3_pins,pins,2_2_macros))
$(eval $(call ris_stage,2_4_tapcell,tapcell,2_3_pins))
$(eval $(call ris_stage,2_5_pdn,pdn,2_4_tapcell))
$(eval $(call ris_stage,3_1_scan_swap,scan_swap,2_5_pdn))
$(eval $(call ris_stage,3_2_global_place,global_place,3_1_scan_swap))
$(eval $(call ris_stage,3_3_scan_stitch,scan_stitch,3_2_global_place))
$(eval $(call ris_stage,3_4_repair,repair,3_3_scan_stitch))
$(eval $(call ris_stage,3_5_detail_place,detail_place,3_4_repair))

$(eval $(call ris_stage,4_1_cts,cts,3_5_detail_place))
$(eval $(call ris_stage,4_2_cts_repair,cts_repair,4_1_cts))
$(eval $(call ris_stage,4_3_shift_hold,shift_hold,4_2_cts_repair))
# Clock trunk
# With TRUNK_DRAWN at 1 the trunk nets are drawn on met4 and met5 before the
# signal route, and the trunk report judges them at once. At 0 they are
# routed with the signals, as in release 1.5.
ifeq ($(TRUNK_DRAWN),1)
RIS_ROUTE_INPUT = 4_4_trunk
$(RIS_BUILD)/4_4_trunk.stamp: $(RIS_BUILD)/4_3_shift_hold.odb $(RIS_ROOT)/flow/draw_trunk.py \
                              $(RIS_ROOT)/flow/report_trunk.tcl FORCE
	$(call write_stamp,4_4_trunk)

$(RIS_BUILD)/4_4_trunk.odb: $(RIS_BUILD)/4_4_trunk.stamp
	@mkdir -p $(RIS_BUILD)/logs $(RIS_BUILD)/reports
	cd $(RIS_ROOT) && RIS_BUILD=$(RIS_BUILD) RIS_GRADE=$(RIS_GRADE) \
	  openroad -python -no_splash -threads 1 flow/draw_trunk.py > $(RIS_BUILD)/logs/4_4_trunk.log 2>&1 || \
	  { grep -v '^\[WARNING ODB-1003\]' $(RIS_BUILD)/logs/4_4_trunk.log | tail -20; exit 1; }
	cd $(RIS_ROOT) && REPORT_ODB=$@ REPORT_OUT=$(RIS_BUILD)/reports/4_4_trunk_report.txt QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -threads 4 flow/report_trunk.tcl > $(RIS_BUILD)/logs/4_4_trunk_report.log 2>&1 || \
	  { tail -n 5 $(RIS_BUILD)/reports/4_4_trunk_report.txt; exit 1; }
else
RIS_ROUTE_INPUT = 4_3_shift_hold
endif
$(eval $(call ris_stage,5_1_global_route,global_route,$(RIS_ROUTE_INPUT)))
$(RIS_BUILD)/4_3_shift_hold.stamp: $(RIS_ROOT)/constraints/shift.sdc
$(eval $(call ris_stage,5_2_route,detail_route,5_1_global_route))
# The routed database is extracted with sign-off's rules and repaired on
# those parasitics, where the repair changes it routed again (flow/eco.tcl),
# in three rounds and a fourth that repairs hold in shift mode, each on the
# extraction of the round before. Each round is followed by its antenna
# repair in a session of its own (flow/eco_antennas.tcl). Then the database
# is filled. The detailed route of a round or an antenna stage runs again
# where the router stops on a net whose wire was kept (flow/eco_route.tcl);
# it names such nets only on its standard output, which goes to a file beside
# the stage's log. An extraction writes its two SPEF files and, from one session
# a corner, the SRAM write-port slacks that size the round's write-clock
# stages (flow/port_slacks.tcl); the two sessions run side by side.
# $(call ris_extract,STAGE,SPEF PREFIX)
define ris_extract
$(RIS_BUILD)/$(2).stamp: $(RIS_BUILD)/$(1).odb $(RIS_ROOT)/flow/extract.tcl \
                         $(RIS_ROOT)/flow/parasitics.tcl $(RIS_ROOT)/flow/port_slacks.tcl \
                         $(RIS_ROOT)/flow/sram_ports.tcl $(RIS_COMMON) FORCE
	$$(call write_stamp,$(2))

$(RIS_BUILD)/$(2)_slow.spef: $(RIS_BUILD)/$(2).stamp
	@mkdir -p $(RIS_BUILD)/logs $(RIS_BUILD)/reports
	export RIS_EXTRACT_STAGE=$(1) && $(RIS_OPENROAD) -log $(RIS_BUILD)/logs/$(2).log flow/extract.tcl
	export RIS_PORT_STAGE=$(1) RIS_PORT_SPEF=$(2) && \
	  { ( export RIS_PORT_CORNER=slow && $(call ris_openroad,4) -log $(RIS_BUILD)/logs/$(2)_ports_slow.log flow/port_slacks.tcl ) & \
	    slow=$$$$!; \
	    ( export RIS_PORT_CORNER=fast && $(call ris_openroad,4) -log $(RIS_BUILD)/logs/$(2)_ports_fast.log flow/port_slacks.tcl ) & \
	    fast=$$$$!; \
	    wait $$$$slow; slow_status=$$$$?; wait $$$$fast; fast_status=$$$$?; \
	    test $$$$slow_status -eq 0 -a $$$$fast_status -eq 0; }
endef

# $(call ris_eco,ROUND,DATABASE READ,SPEF PREFIX,DATABASE WRITTEN)
define ris_eco
$(RIS_BUILD)/$(4).stamp: $(RIS_BUILD)/$(2).odb $(RIS_BUILD)/$(3)_slow.spef \
                         $(RIS_ROOT)/flow/eco.tcl $(RIS_ROOT)/flow/eco_route.tcl \
                         $(RIS_ROOT)/flow/sram_ports.tcl $(RIS_COMMON) FORCE
	$$(call write_stamp,$(4))

$(RIS_BUILD)/$(4).odb: $(RIS_BUILD)/$(4).stamp
	@mkdir -p $(RIS_BUILD)/logs $(RIS_BUILD)/reports
	export RIS_ECO_ROUND=$(1) RIS_STDOUT=$(RIS_BUILD)/logs/$(4).stdout && \
	  $(call ris_openroad,$(RIS_THREADS_5_2_route)) -log $(RIS_BUILD)/logs/$(4).log flow/eco.tcl \
	  > $(RIS_BUILD)/logs/$(4).stdout || { tail -20 $(RIS_BUILD)/logs/$(4).stdout; exit 1; }
endef

# $(call ris_antennas,STAGE): antenna repair of a round's database
define ris_antennas
$(RIS_BUILD)/$(1)_antennas.stamp: $(RIS_BUILD)/$(1)_eco.odb $(RIS_ROOT)/flow/eco_antennas.tcl \
                                  $(RIS_ROOT)/flow/eco_route.tcl $(RIS_COMMON) FORCE
	$$(call write_stamp,$(1)_antennas)

$(RIS_BUILD)/$(1)_antennas.odb: $(RIS_BUILD)/$(1)_antennas.stamp
	@mkdir -p $(RIS_BUILD)/logs $(RIS_BUILD)/reports
	export RIS_ANTENNA_STAGE=$(1) RIS_STDOUT=$(RIS_BUILD)/logs/$(1)_antennas.stdout && \
	  $(call ris_openroad,$(RIS_THREADS_5_2_route)) -log $(RIS_BUILD)/logs/$(1)_antennas.log flow/eco_antennas.tcl \
	  > $(RIS_BUILD)/logs/$(1)_antennas.stdout || { tail -20 $(RIS_BUILD)/logs/$(1)_antennas.stdout; exit 1; }
endef

$(eval $(call ris_extract,5_2_route,5_2_extract))
$(eval $(call ris_eco,1,5_2_route,5_2_extract,5_3_eco))
$(eval $(call ris_antennas,5_3))
$(eval $(call ris_extract,5_3_antennas,5_3_extract))
$(eval $(call ris_eco,2,5_3_antennas,5_3_extract,5_4_eco))
$(eval $(call ris_antennas,5_4))
$(eval $(call ris_extract,5_4_antennas,5_4_extract))
$(eval $(call ris_eco,3,5_4_antennas,5_4_extract,5_5_eco))
$(eval $(call ris_antennas,5_5))
$(eval $(call ris_extract,5_5_antennas,5_5_extract))
$(eval $(call ris_eco,4,5_5_antennas,5_5_extract,5_6_eco))
$(eval $(call ris_antennas,5_6))
$(RIS_BUILD)/5_6_eco.stamp: $(RIS_ROOT)/constraints/shift.sdc

# SRAM read-clock delay stages, on the last functional round's extraction
$(RIS_BUILD)/5_7_read_clock.stamp: $(RIS_BUILD)/5_6_antennas.odb $(RIS_BUILD)/5_5_extract_slow.spef \
                                   $(RIS_ROOT)/flow/eco_read_clock.tcl $(RIS_ROOT)/flow/eco_route.tcl \
                                   $(RIS_ROOT)/flow/sram_ports.tcl $(RIS_COMMON) FORCE
	$(call write_stamp,5_7_read_clock)

$(RIS_BUILD)/5_7_read_clock.odb: $(RIS_BUILD)/5_7_read_clock.stamp
	@mkdir -p $(RIS_BUILD)/logs $(RIS_BUILD)/reports
	export RIS_STDOUT=$(RIS_BUILD)/logs/5_7_read_clock.stdout && \
	  $(call ris_openroad,$(RIS_THREADS_5_2_route)) -log $(RIS_BUILD)/logs/5_7_read_clock.log flow/eco_read_clock.tcl \
	  > $(RIS_BUILD)/logs/5_7_read_clock.stdout || { tail -20 $(RIS_BUILD)/logs/5_7_read_clock.stdout; exit 1; }

$(eval $(call ris_stage,final,fill,5_7_read_clock))
$(RIS_BUILD)/final.stamp: $(RIS_ROOT)/flow/parasitics.tcl

.PHONY: floorplan place cts route final gds eco
floorplan: $(RIS_BUILD)/2_5_pdn.odb
place:     $(RIS_BUILD)/3_5_detail_place.odb
cts:       $(RIS_BUILD)/4_3_shift_hold.odb
route:     $(RIS_BUILD)/5_2_route.odb
final:     $(RIS_BUILD)/final.odb
gds:       $(RIS_BUILD)/final.gds
eco:       $(RIS_BUILD)/5_7_read_clock.odb

# ============================================================================
# GDS
# ============================================================================
# The layer file finds its LEFs relative to the DEF's folder, so it is
# written beside the DEF. Streamed from elsewhere, the GDS loses its vias.
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
SRAM_GDS     = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_CELL).gds

$(RIS_BUILD)/final.gds: $(RIS_BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/sky130hd.lyt --output $(RIS_BUILD)/klayout.lyt \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF) \
	  --reference-dir $(RIS_BUILD)
	cd $(RIS_BUILD) && klayout -zz -rd design_name=damavand_ris \
	  -rd in_def=final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)" \
	  -rd seal_file="" -rd out_file=final.gds \
	  -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -20 logs/gds.log; exit 1; }
	grep -q "ERROR" $(RIS_BUILD)/logs/gds.log && { grep ERROR $(RIS_BUILD)/logs/gds.log | head; exit 1; } || true

# ============================================================================
# Reports and picture
# ============================================================================
.PHONY: place-report picture
place-report: $(RIS_BUILD)/reports/place.log
picture:      $(RIS_BUILD)/layout_small.png $(RIS_BUILD)/clock_tree_small.png $(RIS_BUILD)/congestion.png

$(RIS_BUILD)/reports/place.stamp: $(RIS_BUILD)/3_5_detail_place.odb \
                                  $(RIS_ROOT)/flow/report_place.tcl $(RIS_COMMON) FORCE
	$(call write_stamp,place-report)

$(RIS_BUILD)/reports/place.log: $(RIS_BUILD)/reports/place.stamp
	$(RIS_OPENROAD) -log $@ flow/report_place.tcl

$(RIS_BUILD)/layout.stamp: $(RIS_BUILD)/final.odb \
                           $(RIS_ROOT)/flow/picture.tcl $(RIS_COMMON) FORCE
	$(call write_stamp,picture)

# One session writes the three pictures.
RIS_PICTURES = $(addprefix $(RIS_BUILD)/,layout.png clock_tree.png congestion.png)

$(RIS_PICTURES) &: $(RIS_BUILD)/layout.stamp
	@mkdir -p $(RIS_BUILD)/logs $(RIS_BUILD)/reports
	$(RIS_OPENROAD) -log $(RIS_BUILD)/logs/picture.log flow/picture.tcl

# The committed doc/layout_routed.png, doc/clock_tree.png and
# doc/congestion.png are copies of layout_small.png, clock_tree_small.png
# and congestion.png.
$(RIS_BUILD)/layout_small.png $(RIS_BUILD)/clock_tree_small.png: \
$(RIS_BUILD)/%_small.png: $(RIS_BUILD)/%.png $(RIS_ROOT)/flow/shrink_picture.py
	python3 $(RIS_ROOT)/flow/shrink_picture.py $< $@

# ============================================================================
# Power sources
# ============================================================================
# signoff/ris.power.toml is committed. It changes only with the power grid.
.PHONY: power-sources
power-sources: $(RIS_BUILD)/2_5_pdn.odb
	cd $(RIS_ROOT) && RIS_BUILD=$(RIS_BUILD) RIS_POWER_TOML=signoff/ris.power.toml \
	  openroad -no_init -no_splash -exit flow/power_sources.tcl
