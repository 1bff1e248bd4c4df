# ============================================================================
# top.mk
# Top-level stages and floorplan checks
# ============================================================================
#
# Included by the Makefile, whose orfs, check, report and setting functions
# it uses. The partitions' abstracts (LEF and Liberty) are read from
# ECE_SLICE_VIEWS and ECE_XOR_VIEWS (flow/ece_top/config.mk).

# The clock structure files feed the tree stage only.
TOP_CLOCK     := flow/ece_top/clock.tcl flow/ece_top/pre_cts.tcl flow/ece_top/scan_enable.tcl flow/scripts/top_post_cts.tcl
TOP_CONFIG    := flow/ece_top/config.mk $(filter-out $(TOP_CLOCK),$(sort $(wildcard flow/ece_top/*.tcl))) \
                 constraints/ece_top_bist.sdc constraints/ece_top_scan_shift.sdc
TOP_VIEWS      = $(call setting,ece_top,ADDITIONAL_LEFS) $(call setting,ece_top,PARTITION_SLOW_LIBS) \
                 $(call setting,ece_top,PARTITION_FAST_LIBS)
CHECK_FP      := openroad -python -exit scripts/check_floorplan.py
FP_CASES      := tests/cases/floorplan

# The top's stage checks follow its chains through lockup latches.
top_check = $(subst flow/scripts/check_stage.tcl,flow/ece_top/check_stage.tcl,$(call check,ece_top,$(1),$(2)))

.PHONY: ece_top-synth ece_top-floorplan ece_top-place ece_top-cts ece_top-grt ece_top-route ece_top-eco \
        ece_top-final ece_top-check check-floorplan-cases

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
ece_top-synth:
	@$(STAGE) $(BUILD)/ece_top/synth \
	  '$(call orfs,ece_top,synth) do-yosys do-1_synth && \
	   cp $(BUILD)/ece_top/synth/1_2_yosys.v $(BUILD)/ece_top/synth/synth.v && \
	   $(call top_check,synth,$(BUILD)/ece_top/synth/1_synth.odb)' \
	  $(call setting,ece_top,VERILOG_FILES) $(call setting,ece_top,SDC_FILE) \
	  $(TOP_VIEWS) flow/ece_top/config.mk $(SYNTH_SCRIPTS)

# The outline, pin plan, partition placement, keep-out and grid come from
# the hooks named in config.mk.
ece_top-floorplan: ece_top-synth
	@$(STAGE) $(BUILD)/ece_top/floorplan \
	  'cp $(BUILD)/ece_top/synth/1_synth.odb $(BUILD)/ece_top/synth/1_synth.sdc $(BUILD)/ece_top/floorplan/ && \
	   $(call orfs,ece_top,floorplan) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	     do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc && \
	   $(call top_check,floorplan,$(BUILD)/ece_top/floorplan/2_floorplan.odb)' \
	  $(BUILD)/ece_top/synth/stamp $(TOP_VIEWS) \
	  $(call setting,ece_top,SDC_FILE) $(TOP_CONFIG) $(FLOORPLAN_SCRIPTS)

ece_top-place: ece_top-floorplan
	@$(STAGE) $(BUILD)/ece_top/place \
	  'cp $(BUILD)/ece_top/floorplan/2_floorplan.odb $(BUILD)/ece_top/floorplan/2_floorplan.sdc $(BUILD)/ece_top/place/ && \
	   $(call orfs,ece_top,place) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	     do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	   $(call top_check,place,$(BUILD)/ece_top/place/3_place.odb) && \
	   $(call check_names,ece_top,bist,$(BUILD)/ece_top/place/3_place.odb) && \
	   $(call check_names,ece_top,scan_shift,$(BUILD)/ece_top/place/3_place.odb) && \
	   $(call report,ece_top,place,$(BUILD)/ece_top/place/3_place.odb)' \
	  $(BUILD)/ece_top/floorplan/stamp $(TOP_VIEWS) \
	  $(call setting,ece_top,SDC_FILE) $(TOP_CONFIG) $(PLACE_SCRIPTS)

# The top builds its clock in three parts (flow/ece_top/clock.tcl): gate
# copies beside their registers, one tree for each strip's registers and
# copies with no insertion delay, below a root that a line from the clock
# pin feeds, and a line of its own to each partition. The tree builder is
# given the strip roots' nets and pclk's, so that it builds nothing above
# the roots. The setup repair after the tree takes the worst tenth of the
# failing endpoints, because the rest are port paths that follow the tree's
# skew and a full pass took over 40 minutes without moving them.
# The buffers are named, one family in LVT, with one every 60 um as on the
# feed lines, and the clusters are kept to 12 sinks within 30 um: on the
# previous placement, that took the spread of register arrivals at FF from
# 96 to 78 ps in the south strip and from 53 to 41 ps in the west strip
# (98 against 91 ps in the notch strip), where the default clusters and
# repeaters added after balancing had left repeater nets of 11 to 21
# leaves over up to 109 um.
# The strips' names set the trees that clock.tcl makes and the nets that
# the tree builder is given, so both come from this one list.
TOP_CLOCK_STRIPS := south west notch north
TOP_CTS_ARGS := -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
                -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
                -root_buf BUFx24_ASAP7_75t_L -distance_between_buffers 60 \
                -repair_clock_nets -no_insertion_delay \
                -clk_nets {$(TOP_CLOCK_STRIPS:%=clkstrip_%_net) pclk}

# The top's stages run on 12 threads, a fixed count of their own, because
# its detailed route is the longest step of the build.
ece_top-%: NUM_CORES = 12

ece_top-cts: ece_top-place
	@$(STAGE) $(BUILD)/ece_top/cts \
	  'cp $(BUILD)/ece_top/place/3_place.odb $(BUILD)/ece_top/place/3_place.sdc $(BUILD)/ece_top/cts/ && \
	   $(call orfs,ece_top,cts) PRE_CTS_TCL=flow/ece_top/pre_cts.tcl POST_CTS_TCL=flow/scripts/top_post_cts.tcl \
	     TOP_CLOCK_STRIPS="$(TOP_CLOCK_STRIPS)" \
	     CTS_ARGS="$(TOP_CTS_ARGS)" TNS_END_PERCENT=10 do-4_1_cts do-4_cts && \
	   $(call top_check,cts,$(BUILD)/ece_top/cts/4_cts.odb) && \
	   $(call timing,ece_top,cts,$(BUILD)/ece_top/cts/4_cts.odb,placement)' \
	  $(BUILD)/ece_top/place/stamp $(TOP_VIEWS) $(call setting,ece_top,SDC_FILE) $(TOP_CONFIG) $(CTS_SCRIPTS) \
	  $(TOP_CLOCK)

# The top's remaining setup misses after the tree are gating checks that
# no resizing mends (runs/ece_top/cts.rst), and a repair round on them
# took 50 minutes in the tree stage for no gain in WNS, so global routing
# runs without one. The south strip under u_slice2 still overflows after
# the tree (runs/ece_top/route.rst), so the global route is kept with its
# overflow and the detailed router's iterations are capped. On the delta
# stage placement the overflow was lowest at the fifth rip-up iteration
# (3,236, then 3,534 and 3,565 at the tenth and fifteenth), so the global
# route stops there. Both stages report what remains, and the sign-off run
# judges it. The platform has no antenna diode cell, so the stage's antenna
# repair inserts nothing (ANT-0002, 0 nets), and on the congested top its
# reroute dropped every route (EST-0005). It is left out there, and
# antennas are repaired after detailed routing.
TOP_GRT_ARGS := -congestion_iterations 5 -congestion_report_iter_step 5 -verbose -allow_congestion

ece_top-grt: ece_top-cts
	@$(STAGE) $(BUILD)/ece_top/grt \
	  'cp $(BUILD)/ece_top/cts/4_cts.odb $(BUILD)/ece_top/cts/4_cts.sdc $(BUILD)/ece_top/grt/ && \
	   $(call orfs,ece_top,grt) PRE_GLOBAL_ROUTE_TCL=flow/scripts/top_global_route.tcl SKIP_INCREMENTAL_REPAIR=1 SKIP_ANTENNA_REPAIR=1 \
	     GLOBAL_ROUTE_ARGS="$(TOP_GRT_ARGS)" do-5_1_grt vars && \
	   $(call timing,ece_top,grt,$(BUILD)/ece_top/grt/5_1_grt.odb,global_routing)' \
	  $(BUILD)/ece_top/cts/stamp $(TOP_VIEWS) $(call setting,ece_top,SDC_FILE) $(TOP_CONFIG) $(GRT_SCRIPTS) \
	  flow/scripts/top_global_route.tcl

# The router's first pass over the top took about 20 minutes, most of it in
# the congested flush FIFO area, and three more passes took the first routed
# top from 51,993 markers to 29,178 in 92 minutes (runs/ece_top/first_pass.rst).
# The route stops after iteration 2 (three passes), since the fourth pass
# there removed only 17% of the markers, and leaves what remains to the
# sign-off run. The platform has no antenna diode cell, and each round of
# the flow's antenna repair after detailed routing would route the whole top
# again, so the antennas are judged by the sign-off run alone.
#
# The detailed route takes the obstructions of the partitions' hand-off
# abstracts that the global route's copies leave out (their M6 obstruction).
TOP_HANDOFF_LEFS = $(subst _route.lef,.lef,$(call setting,ece_top,ADDITIONAL_LEFS))

ece_top-route: ece_top-grt
	@$(STAGE) $(BUILD)/ece_top/route \
	  'cp $(BUILD)/ece_top/grt/5_1_grt.odb $(BUILD)/ece_top/grt/5_1_grt.sdc $(BUILD)/ece_top/route/ && \
	   $(call orfs,ece_top,route) DETAILED_ROUTE_END_ITERATION=2 SKIP_ANTENNA_REPAIR_POST_DRT=1 \
	     PRE_DETAIL_ROUTE_TCL=flow/scripts/top_detail_route.tcl TOP_HANDOFF_LEFS="$(TOP_HANDOFF_LEFS)" \
	     do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc' \
	  $(BUILD)/ece_top/grt/stamp $(TOP_VIEWS) $(TOP_HANDOFF_LEFS) $(TOP_CONFIG) $(ROUTE_SCRIPTS) \
	  flow/scripts/top_detail_route.tcl

# The ECO round ends in a detailed route of every changed net, which on the
# top, routed with its overflow, resumes the router on the whole congested
# area. Until the top routes clean the round is left out (TOP_ECO = 0), and
# the routed database passes to the final stage unchanged.
TOP_ECO := 0

ece_top-eco: ece_top-route
	@$(STAGE) $(BUILD)/ece_top/eco \
	  'cp $(BUILD)/ece_top/route/5_route.odb $(BUILD)/ece_top/route/5_route.sdc $(BUILD)/ece_top/eco/ && \
	   if [ $(TOP_ECO) = 0 ]; then \
	     echo "ECO round left out (TOP_ECO = 0)" | tee $(BUILD)/ece_top/eco/eco.log && \
	     cp $(BUILD)/ece_top/eco/5_route.odb $(BUILD)/ece_top/eco/6_eco.odb; \
	   else \
	     $(call orfs,ece_top,eco) vars && \
	     source $(BUILD)/ece_top/eco/objects/vars.sh && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
	     openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/eco.tcl \
	       2>&1 | tee $(BUILD)/ece_top/eco/eco.log; \
	   fi' \
	  $(BUILD)/ece_top/route/stamp $(TOP_VIEWS) $(call setting,ece_top,SDC_FILE) $(TOP_CONFIG) $(ECO_SCRIPTS)

# The clock report of the Makefile is written for the partitions' rules,
# which make expands twice; in a rule of its own it gave its shell loop the
# process number for a corner, and the first routed top's final stage
# stopped there. The top's final stage runs this copy.
top_clock_report = source $(BUILD)/ece_top/$(1)/objects/vars.sh && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
         for corner in slow fast; do \
           REPORT_ODB=$(2) REPORT_SDC=$(call setting,ece_top,SDC_FILE) REPORT_CORNER=$$corner \
           REPORT_SPEF=$(BUILD)/ece_top/$(1)/$$corner.spef \
           openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/report_clock.tcl \
             > $(BUILD)/ece_top/$(1)/clock_$$corner.rpt 2>&1; \
         done

# The partitions' layouts go into the top's GDS in place of their abstracts.
TOP_PARTITION_GDS := $(BUILD)/ece_slice/final/final.gds $(BUILD)/ece_xor/final/final.gds

ece_top-final: ece_top-eco
	@$(STAGE) $(BUILD)/ece_top/final \
	  'cp $(BUILD)/ece_top/eco/6_eco.odb $(BUILD)/ece_top/final/5_route.odb && \
	   cp $(BUILD)/ece_top/eco/5_route.sdc $(BUILD)/ece_top/final/5_route.sdc && \
	   $(call orfs,ece_top,final) ADDITIONAL_GDS="$(TOP_PARTITION_GDS)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	   cp $(BUILD)/ece_top/final/6_final.odb $(BUILD)/ece_top/final/final.odb && \
	   cp $(BUILD)/ece_top/final/6_final.gds $(BUILD)/ece_top/final/final.gds && \
	   cp $(BUILD)/ece_top/final/6_final.v $(BUILD)/ece_top/final/final.v && \
	   $(call top_check,final,$(BUILD)/ece_top/final/final.odb) && \
	   cp $(BUILD)/ece_top/final/6_final.spef $(BUILD)/ece_top/final/slow.spef && \
	   cp $(BUILD)/ece_top/final/6_final.spef $(BUILD)/ece_top/final/fast.spef && \
	   $(call timing,ece_top,final,$(BUILD)/ece_top/final/final.odb,extracted) && \
	   $(call top_clock_report,final,$(BUILD)/ece_top/final/final.odb) && \
	   $(call image,ece_top,final,$(BUILD)/ece_top/final/final.odb)' \
	  $(BUILD)/ece_top/eco/stamp $(TOP_VIEWS) $(call setting,ece_top,SDC_FILE) $(TOP_CONFIG) $(FINAL_SCRIPTS)

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
# The placed top against the outline, keep-out, pin sides, orientation,
# channel, layer and chain rules.
ece_top-check: ece_top-place
	$(CHECK_FP) --setup flow/ece_top/config.mk $(BUILD)/ece_top/place/3_place.odb

# Each case must give its expected verdict, so every rule is seen to fail.
check-floorplan-cases:
	@grep -v '^#' $(FP_CASES)/cases.txt | grep . | while read -r design expect options; do \
	  if $(CHECK_FP) $$options --lef $(FP_CASES)/cells.lef $(FP_CASES)/$$design \
	       > $(BUILD)/floorplan_case.log 2>&1; then verdict=pass; else verdict=fail; fi; \
	  grep -E '^FAIL' $(BUILD)/floorplan_case.log | sed 's/^/    /' || true; \
	  if [[ $$verdict != $$expect ]]; then \
	    echo "check-floorplan-cases: $$design $$options gave $$verdict, expected $$expect"; exit 1; \
	  fi; \
	  echo "$$design $$options: $$verdict as expected"; \
	done

# ----------------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------------
# The sign-off's power sources, one set of points under each bump, written
# from the floorplan's M9 straps. The file is committed.
.PHONY: power-sources
power-sources: ece_top-floorplan
	openroad -python -exit scripts/bump_sources.py $(BUILD)/ece_top/floorplan/2_floorplan.odb \
	  signoff/ece_top_power.toml
