# ------------------------------------------------------------------
# flow.mk   implementation stages of the sundowner chip
# ------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD   ?= $(FLOW_ROOT)/build/sundowner
FLOW_THREADS ?= 4

FLOW_RESULTS  = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/sundowner/base
FLOW_REPORTS  = $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/sundowner/base
FLOW_LOGS     = $(FLOW_BUILD)/orfs/logs/ihp-sg13g2/sundowner/base

# ORFS runs from the checkout's root, where the constraints are found
# by their relative paths, as sign-off reads them. The lock keeps two
# makes from running stages in one build folder at the same time.
FLOW_ORFS = mkdir -p $(FLOW_BUILD) && cd $(FLOW_ROOT) && \
            flock $(FLOW_BUILD)/orfs.lock $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
              WORK_HOME=$(FLOW_BUILD)/orfs \
              NUM_CORES=$(FLOW_THREADS)

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------

FLOW_SYNTH_INPUTS     = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.v)) \
                        $(wildcard $(FLOW_ROOT)/constraints/*.sdc) \
                        $(FLOW_ROOT)/flow/config.mk \
                        $(FLOW_ROOT)/flow/scripts/synth.tcl
FLOW_FLOORPLAN_INPUTS = $(FLOW_BUILD)/synth/inputs.sha1 \
                        $(addprefix $(FLOW_ROOT)/flow/scripts/, \
                          pads.tcl tracks.tcl fastroute.tcl scan_replace.tcl \
                          macros.tcl rows.tcl pdn.tcl)
FLOW_PLACE_INPUTS     = $(FLOW_BUILD)/floorplan/inputs.sha1 \
                        $(addprefix $(FLOW_ROOT)/flow/scripts/, \
                          clock_cluster.tcl global_place.tcl scan_chains.tcl)
FLOW_CTS_INPUTS       = $(FLOW_BUILD)/place/inputs.sha1 \
                        $(addprefix $(FLOW_ROOT)/flow/scripts/, \
                          pre_cts.tcl post_cts.tcl clock_balance.tcl sram_inputs.tcl \
                          port_register_clock.tcl weak_drivers.tcl)
FLOW_ROUTE_INPUTS     = $(FLOW_BUILD)/cts/inputs.sha1 \
                        $(addprefix $(FLOW_ROOT)/flow/scripts/, \
                          global_route.tcl detail_route.tcl tm2_keep_out.tcl)
FLOW_ECO_INPUTS       = $(FLOW_BUILD)/route/inputs.sha1 \
                        $(addprefix $(FLOW_ROOT)/flow/scripts/, eco.tcl clock_lift.tcl \
                          port_register_clock.tcl weak_drivers.tcl tm2_keep_out.tcl cut_resistance.tcl)
FLOW_FINAL_INPUTS     = $(FLOW_BUILD)/eco/inputs.sha1 \
                        $(FLOW_ROOT)/flow/scripts/fill.py
FLOW_VIEWS_INPUTS     = $(FLOW_BUILD)/final/inputs.sha1 \
                        $(addprefix $(FLOW_ROOT)/flow/scripts/, views.tcl cut_resistance.tcl)

# Each stage keeps a hash of its inputs' content, chained through the
# stage before it. The file is rewritten only when the hash changes, so
# a stage reruns on a changed input and never on a touched one. The
# inputs are prerequisites, so that the stage before has its new hash
# when this one is taken.
define flow_stamp
$(FLOW_BUILD)/$(1)/inputs.sha1: FORCE $(2)
	@mkdir -p $$(@D)
	@cat $(2) | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call flow_stamp,synth,$(FLOW_SYNTH_INPUTS)))
$(eval $(call flow_stamp,floorplan,$(FLOW_FLOORPLAN_INPUTS)))
$(eval $(call flow_stamp,place,$(FLOW_PLACE_INPUTS)))
$(eval $(call flow_stamp,cts,$(FLOW_CTS_INPUTS)))
$(eval $(call flow_stamp,route,$(FLOW_ROUTE_INPUTS)))
$(eval $(call flow_stamp,eco,$(FLOW_ECO_INPUTS)))
$(eval $(call flow_stamp,final,$(FLOW_FINAL_INPUTS)))
$(eval $(call flow_stamp,views,$(FLOW_VIEWS_INPUTS)))

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

.PHONY: synth floorplan place cts groute route eco final views floorplan-check floorplan-check-test flow-times FORCE

synth:     $(FLOW_BUILD)/synth/synth.v
floorplan: $(FLOW_BUILD)/floorplan/floorplan.odb
place:     $(FLOW_BUILD)/place/placed.odb
cts:       $(FLOW_BUILD)/cts/cts.odb
groute:    $(FLOW_BUILD)/route/grouted.odb
route:     $(FLOW_BUILD)/route/routed.odb
eco:       $(FLOW_BUILD)/eco/eco.odb
final:     $(FLOW_BUILD)/final/final.gds
views:     $(FLOW_BUILD)/views/sundowner.lef $(FLOW_BUILD)/views/sundowner.gds

$(FLOW_BUILD)/synth/synth.v: $(FLOW_BUILD)/synth/inputs.sha1
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $@
	cp $(FLOW_REPORTS)/synth_stat.txt $(@D)/synth_stat.txt

$(FLOW_BUILD)/floorplan/floorplan.odb: $(FLOW_BUILD)/floorplan/inputs.sha1 $(FLOW_BUILD)/synth/synth.v
	$(FLOW_ORFS) do-floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

$(FLOW_BUILD)/place/placed.odb: $(FLOW_BUILD)/place/inputs.sha1 $(FLOW_BUILD)/floorplan/floorplan.odb
	$(FLOW_ORFS) do-place
	cp $(FLOW_RESULTS)/3_place.odb $@
	cp $(FLOW_RESULTS)/3_place.sdc $(@D)/placed.sdc
	cp $(FLOW_REPORTS)/scan_chains.txt $(@D)/scan_chains.txt

$(FLOW_BUILD)/cts/cts.odb: $(FLOW_BUILD)/cts/inputs.sha1 $(FLOW_BUILD)/place/placed.odb
	$(FLOW_ORFS) do-cts
	cp $(FLOW_RESULTS)/4_cts.odb $@

# Routing and the ECO, whose detailed routes take most of their time,
# run on twelve threads whatever the caller sets (a fixed count, since
# the router's result follows it; twelve leave three cores to the rest
# of the machine), and the detailed route
# starts only from a global route without overflow, which the global
# router itself refuses to write.
$(FLOW_BUILD)/route/grouted.odb $(FLOW_BUILD)/route/routed.odb $(FLOW_BUILD)/eco/eco.odb: private override FLOW_THREADS = 12

$(FLOW_BUILD)/route/grouted.odb: $(FLOW_BUILD)/route/inputs.sha1 $(FLOW_BUILD)/cts/cts.odb
	$(FLOW_ORFS) do-5_1_grt
	cp $(FLOW_RESULTS)/5_1_grt.odb $@

$(FLOW_BUILD)/route/routed.odb: $(FLOW_BUILD)/route/grouted.odb
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  POST_DETAIL_ROUTE_TCL=$(FLOW_ROOT)/flow/scripts/detail_route.tcl
	cp $(FLOW_RESULTS)/5_route.odb $@
	cp $(FLOW_REPORTS)/5_route_drc.rpt $(@D)/route_drc.rpt

# The ECO starts afresh from the routed database, with the list of
# pins without access point that its runs before wrote, when it stops
# on such a pin (FLW-0946, flow/scripts/eco.tcl); each stopped run's
# log is kept under its attempt number. Four runs at most.
ECO_ATTEMPTS = 4

$(FLOW_BUILD)/eco/eco.odb: $(FLOW_BUILD)/eco/inputs.sha1 $(FLOW_BUILD)/route/routed.odb
	rm -f $(FLOW_RESULTS)/5_4_eco_access.txt $(FLOW_RESULTS)/5_4_eco_again
	for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	  rm -f $(FLOW_RESULTS)/5_4_eco_again; \
	  if $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco; then \
	    break; \
	  fi; \
	  test -f $(FLOW_RESULTS)/5_4_eco_again || exit 1; \
	  cp $(FLOW_LOGS)/5_4_eco.log $(FLOW_LOGS)/5_4_eco_stop$$attempt.log; \
	  if [ $$attempt -eq $(ECO_ATTEMPTS) ]; then \
	    echo "ECO stopped on pin access in $(ECO_ATTEMPTS) runs"; exit 1; \
	  fi; \
	done
	cp $(FLOW_RESULTS)/5_4_eco.odb $@
	cp $(FLOW_REPORTS)/eco.txt $(@D)/eco.txt

# Final layout
# The ECO's database stands in for the density fill step, which is
# off. The kit's seal ring goes into the streamed top cell, then the
# project's own Activ, GatPoly and Metal1 to Metal5 fill, then the
# kit's TopMetal fill. The kit's Activ and metal steps are left out:
# the first does not end on a 3 mm die, and the second leaves the
# routed core under the Metal2 to Metal5 window minimum. KLayout takes
# the format from the name's suffix, so every file ends in .gds.
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
              klayout -n sg13g2 -zz
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
DIE_UM      = $(word 3,$(shell grep -m1 '^export DIE_AREA' $(FLOW_ROOT)/flow/config.mk | cut -d= -f2))

$(FLOW_BUILD)/final/final.odb: $(FLOW_BUILD)/final/inputs.sha1 $(FLOW_BUILD)/eco/eco.odb
	cp $(FLOW_BUILD)/eco/eco.odb $(FLOW_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	$(FLOW_ORFS) do-6_final.sdc do-6_report do-gds
	cp $(FLOW_RESULTS)/6_final.odb $@

$(FLOW_BUILD)/final/final.gds: $(FLOW_BUILD)/final/final.odb $(FLOW_ROOT)/flow/scripts/fill.py
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(FLOW_RESULTS)/6_final.gds \
	  -rd width=$(DIE_UM) -rd height=$(DIE_UM) -rd output=$(@D)/sealed.gds
	$(KIT_KLAYOUT) -r $(FLOW_ROOT)/flow/scripts/fill.py -rd input=$(@D)/sealed.gds \
	  -rd output=$(@D)/filled.gds -rd threads=$(FLOW_THREADS) > $(@D)/fill.log
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal -rd output_file=$(@D)/topmetal_filled.gds \
	  $(@D)/filled.gds > $(@D)/topmetal_fill.log
	mv $(@D)/topmetal_filled.gds $@

# Hand-off views, one corner or mode a session. They read the final
# database, so they can be written while the GDS is filled (make -j2
# final views). The timing models are written from the functional SDC
# without its board driver, because write_timing_model would count the
# driving cell's delay into every input arc, where the receiving chip
# has its own drivers.
VIEW_CORNERS = slow typ fast
VIEW_MODES   = func shift capture
VIEW_SESSION = $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/views.tcl \
                 VIEW_DIR=$(FLOW_BUILD)/views FINAL_ODB=$(FLOW_BUILD)/final/final.odb

$(FLOW_BUILD)/views/sundowner.lef: $(FLOW_BUILD)/views/inputs.sha1 $(FLOW_BUILD)/final/final.odb
	mkdir -p $(@D)
	sed -e '/^source constraints\/board.sdc/{r $(FLOW_ROOT)/constraints/board.sdc' -e 'd}' \
	  $(FLOW_ROOT)/constraints/func.sdc | grep -v '^set_driving_cell' > $(@D)/sundowner_timing_model.sdc
	grep -q '^set_load' $(@D)/sundowner_timing_model.sdc
	for corner in $(VIEW_CORNERS); do \
	  $(VIEW_SESSION) RUN_LOG_NAME_STEM=7_views_$$corner CORNERS=$$corner VIEW_CORNER=$$corner || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	  $(VIEW_SESSION) RUN_LOG_NAME_STEM=7_views_$$mode CORNERS=slow VIEW_MODE=$$mode || exit 1; \
	done

# Manifest
# Every view with its corner or mode and the commit that it came from,
# marked dirty when the checkout holds changes.
VIEW_CORNER_slow = slow_1p08V_125C
VIEW_CORNER_typ  = typ_1p20V_25C
VIEW_CORNER_fast = fast_1p32V_m40C
VIEW_FILES = sundowner.gds:layout,sealed,filled:- \
             sundowner.lef:abstract:- \
             sundowner.v:netlist:- \
             $(foreach corner,$(VIEW_CORNERS),sundowner_$(corner).lib:timing_model:$(VIEW_CORNER_$(corner))) \
             $(foreach corner,$(VIEW_CORNERS),sundowner_$(corner).spef:parasitics:$(VIEW_CORNER_$(corner))) \
             $(foreach mode,$(VIEW_MODES),sundowner_$(mode).sdc:constraints:$(mode)) \
             sundowner_timing_model.sdc:constraints:func_without_board_driver

$(FLOW_BUILD)/views/sundowner.gds: $(FLOW_BUILD)/final/final.gds $(FLOW_BUILD)/views/sundowner.lef
	mkdir -p $(@D)
	cp $< $@
	commit=$$(git -C $(FLOW_ROOT) rev-parse HEAD) || exit 1; \
	if [ -n "$$(git -C $(FLOW_ROOT) status --porcelain)" ]; then commit="$$commit-dirty"; fi; \
	printf '%-28s %-22s %-26s %s\n' file view "corner or mode" commit > $(@D)/manifest.new; \
	for entry in $(VIEW_FILES); do \
	  file=$${entry%%:*}; scope=$${entry##*:}; view=$${entry#*:}; view=$${view%:*}; \
	  test -s $(@D)/$$file || { echo "missing view $$file"; exit 1; }; \
	  printf '%-28s %-22s %-26s %s\n' $$file $$view $$scope $$commit >> $(@D)/manifest.new; \
	done
	mv $(@D)/manifest.new $(@D)/manifest.txt

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

floorplan-check: $(FLOW_BUILD)/place/placed.odb
	cd $(FLOW_ROOT) && openroad -python -no_init -exit scripts/check_floorplan.py \
	  $(FLOW_BUILD)/place/placed.odb
	cd $(FLOW_ROOT) && DESIGN=$(FLOW_BUILD)/place/placed.odb \
	  openroad -no_init -no_splash -exit flow/scripts/pad_abutment.tcl

flow-times:
	@$(FLOW_ORFS) elapsed

floorplan-check-test: $(FLOW_BUILD)/place/placed.odb
	cd $(FLOW_ROOT) && openroad -python -no_init -exit tests/check_floorplan/run_test.py \
	  $(FLOW_BUILD)/place/placed.odb $(FLOW_BUILD)/place/check_test
