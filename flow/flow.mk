# Flow of sca from RTL to GDS

FLOW_BUILD ?= build/flow
FLOW_RTL   ?= rtl
FLOW_MODE  ?= flow
FLOW_MODES  = func mbist capture shift

flow_root     := $(abspath $(FLOW_BUILD))
flow_results   = $(flow_root)/orfs/results/ihp-sg13g2/sca/base
flow_reports   = $(flow_root)/orfs/reports/ihp-sg13g2/sca/base
flow_common    = flow/open.tcl $(sort $(wildcard flow/sdc/*.sdc))
FLOW_THREADS ?= 8
flow_openroad  = env FLOW_BUILD=$(flow_root) FLOW_MODE=$(FLOW_MODE) FLOW_THREADS=$(FLOW_THREADS) QT_QPA_PLATFORM=offscreen \
                 openroad -no_init -threads $(FLOW_THREADS) -exit
flow_orfs      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(flow_root)/orfs \
                 SCA_RTL=$(abspath $(FLOW_RTL))

.PHONY: synth floorplan place groute cts hold route final scan-check shift-sim flow-force

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_5_pdn.odb
place: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/sca_placed.png \
       $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/3_place.$(mode).timing.rpt)
groute: $(FLOW_BUILD)/4_groute.odb \
        $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/4_groute.$(mode).timing.rpt)
cts: $(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/4_cts.clock.rpt \
     $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/4_cts.$(mode).timing.rpt)
hold: $(FLOW_BUILD)/4_hold.odb \
      $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/4_hold.$(mode).timing.rpt)
route: $(FLOW_BUILD)/5_2_route.odb \
       $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/5_1_grt.$(mode).timing.rpt)
final: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/sca_routed.png $(FLOW_BUILD)/6_final.clock.rpt \
       $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/6_final.$(mode).timing.rpt)

# The checksum file of a stage is rewritten only when its inputs' checksums
# or settings change, and the stage's own target depends on nothing else.
define flow_checksum
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out flow-force,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a stage script into its log, and show the log's end if it fails.
define flow_run
	@echo "flow: $(2)"
	@env FLOW_STAGE=$(2) $(flow_openroad) flow/$(1).tcl > $(FLOW_BUILD)/$(2).log 2>&1 \
	  || { tail -n 40 $(FLOW_BUILD)/$(2).log; exit 1; }
endef

# Synthesis
$(FLOW_BUILD)/1_synth.sha256: $(sort $(wildcard $(FLOW_RTL)/*.sv $(FLOW_RTL)/*.svh)) flow/synth.tcl flow/config.mk flow-force
	$(flow_checksum)

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.sha256
	@echo "flow: 1_synth"
	@rm -rf $(flow_root)/orfs
	@$(flow_orfs) $(flow_results)/1_2_yosys.v > $(FLOW_BUILD)/1_synth.log 2>&1 \
	  || { tail -n 40 $(FLOW_BUILD)/1_synth.log; exit 1; }
	@cp $(flow_reports)/synth_stat.txt $(FLOW_BUILD)/1_synth.stat
	@cp $(flow_results)/1_2_yosys.v $@

# OpenROAD stages: name, script, input
define flow_stage
$(FLOW_BUILD)/$(1).sha256: $(3) flow/$(2).tcl $(flow_common) flow-force
	$$(call flow_checksum,mode $(FLOW_MODE))

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).sha256
	$$(call flow_run,$(2),$(1))
endef

$(eval $(call flow_stage,2_1_scan,scan,$(FLOW_BUILD)/1_synth.v))
$(eval $(call flow_stage,2_2_floorplan,floorplan,$(FLOW_BUILD)/2_1_scan.odb))
$(eval $(call flow_stage,2_3_pins,pins,$(FLOW_BUILD)/2_2_floorplan.odb))
$(eval $(call flow_stage,2_4_macros,macros,$(FLOW_BUILD)/2_3_pins.odb))
$(eval $(call flow_stage,2_5_pdn,pdn,$(FLOW_BUILD)/2_4_macros.odb))
$(eval $(call flow_stage,3_gplace,gplace,$(FLOW_BUILD)/2_5_pdn.odb))
$(eval $(call flow_stage,3_stitch,stitch,$(FLOW_BUILD)/3_gplace.odb))
$(eval $(call flow_stage,3_place,dplace,$(FLOW_BUILD)/3_stitch.odb flow/repair.tcl))
$(eval $(call flow_stage,4_groute,groute,$(FLOW_BUILD)/3_place.odb))
$(eval $(call flow_stage,4_cts,cts,$(FLOW_BUILD)/3_place.odb flow/repair.tcl flow/reset_tree.tcl flow/clock_slew.tcl flow/clock_nets.tcl))
$(eval $(call flow_stage,4_hold_fast,hold,$(FLOW_BUILD)/4_cts.odb flow/tree.tcl flow/repair.tcl flow/reset_tree.tcl))
$(eval $(call flow_stage,4_hold_shift,hold,$(FLOW_BUILD)/4_hold_fast.odb flow/tree.tcl flow/repair.tcl flow/reset_tree.tcl))
$(eval $(call flow_stage,4_hold,hold,$(FLOW_BUILD)/4_hold_shift.odb flow/tree.tcl flow/repair.tcl flow/reset_tree.tcl))
$(eval $(call flow_stage,5_1_grt,route_global,$(FLOW_BUILD)/4_hold.odb flow/tree.tcl flow/diodes.tcl))
$(eval $(call flow_stage,5_2_route,route_detail,$(FLOW_BUILD)/5_1_grt.odb))
$(eval $(call flow_stage,5_3_eco,eco,$(FLOW_BUILD)/5_2_route.odb flow/eco_route.tcl flow/diodes.tcl flow/clock_slew.tcl flow/clock_nets.tcl flow/repair.tcl flow/tree.tcl flow/extract.tcl flow/spef_corners.tcl))
$(eval $(call flow_stage,5_4_eco,eco,$(FLOW_BUILD)/5_3_eco.odb flow/eco_route.tcl flow/diodes.tcl flow/clock_slew.tcl flow/clock_nets.tcl flow/repair.tcl flow/tree.tcl flow/extract.tcl flow/spef_corners.tcl))
$(eval $(call flow_stage,5_5_eco,eco,$(FLOW_BUILD)/5_4_eco.odb flow/eco_route.tcl flow/diodes.tcl flow/clock_slew.tcl flow/clock_nets.tcl flow/repair.tcl flow/tree.tcl flow/extract.tcl flow/spef_corners.tcl))
$(eval $(call flow_stage,5_6_eco,eco_size,$(FLOW_BUILD)/5_5_eco.odb flow/eco_route.tcl flow/diodes.tcl flow/reset_tree.tcl flow/tree.tcl flow/clock_nets.tcl flow/clock_window.tcl flow/extract.tcl flow/spef_corners.tcl))
$(eval $(call flow_stage,5_7_eco,eco_size,$(FLOW_BUILD)/5_6_eco.odb flow/eco_route.tcl flow/diodes.tcl flow/reset_tree.tcl flow/tree.tcl flow/clock_nets.tcl flow/clock_window.tcl flow/extract.tcl flow/spef_corners.tcl))
$(eval $(call flow_stage,5_8_eco,eco_size,$(FLOW_BUILD)/5_7_eco.odb flow/eco_route.tcl flow/diodes.tcl flow/reset_tree.tcl flow/tree.tcl flow/clock_nets.tcl flow/clock_window.tcl flow/extract.tcl flow/spef_corners.tcl))
$(eval $(call flow_stage,5_9_eco,eco_size,$(FLOW_BUILD)/5_8_eco.odb flow/eco_route.tcl flow/diodes.tcl flow/reset_tree.tcl flow/tree.tcl flow/clock_nets.tcl flow/clock_window.tcl flow/extract.tcl flow/spef_corners.tcl))
$(eval $(call flow_stage,5_10_eco,eco_size,$(FLOW_BUILD)/5_9_eco.odb flow/eco_route.tcl flow/diodes.tcl flow/reset_tree.tcl flow/tree.tcl flow/clock_nets.tcl flow/clock_window.tcl flow/extract.tcl flow/spef_corners.tcl))
$(eval $(call flow_stage,6_final,finish,$(FLOW_BUILD)/5_10_eco.odb flow/spef_corners.tcl))

# Chain description against the stitched netlist, and a flush of every
# chain on the final netlist
scan-check: $(FLOW_BUILD)/3_stitch.odb
	python3 scripts/check_scan.py $(FLOW_BUILD)/sca.chains $(FLOW_BUILD)/3_stitch.v

shift-sim: $(FLOW_BUILD)/6_final.odb
	bash scripts/shift_sim.sh $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/sca.chains $(FLOW_BUILD)/shift

# Insertion delay, skew and SRAM clock leads of the tree at each corner
define flow_clocks
$(FLOW_BUILD)/$(1).clock.sha256: $(FLOW_BUILD)/$(1).odb flow/clocks.tcl flow/tree.tcl flow/clock_slew.tcl flow/clock_nets.tcl $(flow_common) flow-force
	$$(call flow_checksum,mode $(FLOW_MODE))

$(FLOW_BUILD)/$(1).clock.rpt: $(FLOW_BUILD)/$(1).clock.sha256
	@echo "flow: clocks $(1)"
	@for corner in slow fast; do \
	  env CLOCK_STAGE=$(1) CLOCK_CORNER=$$$$corner $$(flow_openroad) flow/clocks.tcl \
	    > $(FLOW_BUILD)/$(1).clock.$$$$corner.log 2>&1 \
	    || { tail -n 40 $(FLOW_BUILD)/$(1).clock.$$$$corner.log; exit 1; }; \
	done
	@cat $(FLOW_BUILD)/$(1).clock.slow.rpt $(FLOW_BUILD)/$(1).clock.fast.rpt > $$@
endef
$(foreach stage,4_cts 6_final,$(eval $(call flow_clocks,$(stage))))

# GDS from the final DEF, with the cells' own layouts
flow_lefs = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
            $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
            $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*P_256x*_c2_bm_bist.lef)
flow_gds  = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
            $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_*P_256x*_c2_bm_bist.gds)

$(FLOW_BUILD)/6_final.gds.sha256: $(FLOW_BUILD)/6_final.odb flow/stream.py flow-force
	$(flow_checksum)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.gds.sha256
	@echo "flow: 6_final.gds"
	@$(PYTHON_EXE) flow/stream.py $(FLOW_BUILD)/6_final.def $@ sca $(flow_lefs) --gds $(flow_gds) \
	  > $(FLOW_BUILD)/6_final.gds.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/6_final.gds.log; exit 1; }

# Picture and timing reports of the placed block
$(FLOW_BUILD)/sca_placed.sha256: $(FLOW_BUILD)/3_place.odb flow/images.tcl flow/open.tcl flow-force
	$(flow_checksum)

$(FLOW_BUILD)/sca_placed.png: $(FLOW_BUILD)/sca_placed.sha256
	$(call flow_run,images,sca_placed)

$(FLOW_BUILD)/sca_routed.sha256: $(FLOW_BUILD)/6_final.odb flow/images.tcl flow/open.tcl flow-force
	$(flow_checksum)

$(FLOW_BUILD)/sca_routed.png: $(FLOW_BUILD)/sca_routed.sha256
	@echo "flow: sca_routed"
	@env IMAGE_STAGE=6_final IMAGE_NAME=sca_routed $(flow_openroad) flow/images.tcl \
	  > $(FLOW_BUILD)/sca_routed.log 2>&1 || { tail -n 40 $(FLOW_BUILD)/sca_routed.log; exit 1; }

# Timing reports of a stage in each mode
define flow_timing
$(FLOW_BUILD)/$(1).$(2).sha256: $(FLOW_BUILD)/$(1).odb flow/timing.tcl flow/tree.tcl $(flow_common) flow-force
	$$(flow_checksum)

$(FLOW_BUILD)/$(1).$(2).timing.rpt: $(FLOW_BUILD)/$(1).$(2).sha256
	@echo "flow: timing $(1) $(2)"
	@env TIMING_STAGE=$(1) TIMING_MODE=$(2) TIMING_TREE= $$(flow_openroad) flow/timing.tcl \
	  > $(FLOW_BUILD)/$(1).$(2).timing.log 2>&1 \
	  || { tail -n 40 $(FLOW_BUILD)/$(1).$(2).timing.log; exit 1; }
endef
$(foreach stage,3_place 4_groute,$(foreach mode,$(FLOW_MODES),$(eval $(call flow_timing,$(stage),$(mode)))))

# After the tree, a session for each corner
define flow_tree_timing
$(FLOW_BUILD)/$(1).$(2).sha256: $(FLOW_BUILD)/$(1).odb flow/timing.tcl flow/tree.tcl $(flow_common) flow-force
	$$(flow_checksum)

$(FLOW_BUILD)/$(1).$(2).timing.rpt: $(FLOW_BUILD)/$(1).$(2).sha256
	@echo "flow: timing $(1) $(2)"
	@for corner in slow fast; do \
	  env TIMING_STAGE=$(1) TIMING_MODE=$(2) TIMING_TREE=1 TIMING_CORNER=$$$$corner \
	    $$(flow_openroad) flow/timing.tcl > $(FLOW_BUILD)/$(1).$(2).$$$$corner.timing.log 2>&1 \
	    || { tail -n 40 $(FLOW_BUILD)/$(1).$(2).$$$$corner.timing.log; exit 1; }; \
	done
	@cat $(FLOW_BUILD)/$(1).$(2).slow.timing.rpt $(FLOW_BUILD)/$(1).$(2).fast.timing.rpt > $$@
endef
$(foreach stage,4_cts 4_hold 5_1_grt 6_final,$(foreach mode,$(FLOW_MODES),$(eval $(call flow_tree_timing,$(stage),$(mode)))))

# Hand-off views of the final block, read back once written
flow_views = $(FLOW_BUILD)/views
views_run  = env VIEWS_DIR=$(abspath $(flow_views)) VIEWS_MODES="mbist capture shift" $(flow_openroad) flow/views.tcl

.PHONY: views

views: $(addprefix $(flow_views)/sca,.lef .sdc _slow.lib _fast.lib .v .spef _slow.spef _fast.spef .gds .chains) \
       $(foreach mode,mbist capture shift,$(flow_views)/sca_$(mode).sdc)
	@echo "flow: views check"
	@env VIEWS_VIEW=check $(views_run) > $(flow_views)/check.log 2>&1 \
	  || { tail -n 20 $(flow_views)/check.log; exit 1; }
	@for corner in slow fast; do \
	  env VIEWS_VIEW=check VIEWS_SPEF=sca_$$corner.spef $(views_run) > $(flow_views)/check_$$corner.log 2>&1 \
	    || { tail -n 20 $(flow_views)/check_$$corner.log; exit 1; }; \
	done

$(flow_views)/sca.sha256: $(FLOW_BUILD)/6_final.odb flow/views.tcl flow/tree.tcl $(flow_common) flow-force
	$(flow_checksum)

$(flow_views)/sca.lef $(flow_views)/sca.sdc &: $(flow_views)/sca.sha256
	@echo "flow: views abstract"
	@env VIEWS_VIEW=abstract $(views_run) > $(flow_views)/abstract.log 2>&1 \
	  || { tail -n 40 $(flow_views)/abstract.log; exit 1; }

$(flow_views)/sca_%.sdc: $(flow_views)/sca.sha256
	@echo "flow: views $* constraints"
	@env VIEWS_VIEW=constraints VIEWS_MODE=$* $(views_run) > $(flow_views)/$*.sdc.log 2>&1 \
	  || { tail -n 40 $(flow_views)/$*.sdc.log; exit 1; }

$(flow_views)/sca_%.lib: $(flow_views)/sca.sha256
	@echo "flow: views $*"
	@env VIEWS_VIEW=$* $(views_run) > $(flow_views)/$*.log 2>&1 \
	  || { tail -n 40 $(flow_views)/$*.log; exit 1; }

$(flow_views)/sca.v: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/6_final.v $@

$(flow_views)/sca.spef: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/6_final.spef $@

$(flow_views)/sca_%.spef: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/6_final_$*.spef $@

$(flow_views)/sca.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The chain description is checked against the final netlist it ships with.
$(flow_views)/sca.chains: $(FLOW_BUILD)/3_stitch.odb $(flow_views)/sca.v
	@mkdir -p $(@D)
	python3 scripts/check_scan.py $(FLOW_BUILD)/sca.chains $(flow_views)/sca.v > $(flow_views)/chains.log \
	  || { grep -v '^PASS' $(flow_views)/chains.log; exit 1; }
	cp $(FLOW_BUILD)/sca.chains $@
