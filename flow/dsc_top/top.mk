# Top-level rules: bump feed points, drop analysis, and the top's own inputs to the common stages

TOP_DIR := $(BUILD)/dsc_top
TOP_PARTITION_GDS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds)
TOP_PARTITION_LEFS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef)

# Scripts of the top that the common stages source
$(TOP_DIR)/floorplan.stamp: flow/dsc_top/grid.tcl flow/dsc_top/pins.tcl
$(TOP_DIR)/cts.stamp: flow/dsc_top/clock_trunk.tcl flow/dsc_top/post_cts.tcl

# Capture is timed on the routed top too
dsc_top-final-timing: $(TOP_DIR)/final_timing_capture.txt

# Merge the partitions' layouts into the top's GDS with the cells'
# The additions are private, so that a partition's own GDS, built on the way, keeps its lists.
$(TOP_DIR)/final.gds: private CELL_GDS += $(TOP_PARTITION_GDS)
$(TOP_DIR)/final.gds: private GDS_LEFS += $(TOP_PARTITION_LEFS)
$(TOP_DIR)/final.gds: $(TOP_PARTITION_GDS)

# Bump feed points from the floorplan's M9 straps, for the drop analysis and the sign-off configuration
.PHONY: dsc_top-bumps dsc_top-ir
dsc_top-bumps: $(TOP_DIR)/bumps_VDD.vsrc

$(TOP_DIR)/bumps_VDD.vsrc: $(TOP_DIR)/floorplan.odb flow/dsc_top/bumps.tcl flow/dsc_top/setup.tcl
	@echo "==> dsc_top bumps"
	@env LEVEL=dsc_top BUILD_DIR=$(TOP_DIR) THREADS=$(THREADS) DATABASE=$(TOP_DIR)/floorplan.odb SIGNOFF_CONFIG=signoff/dsc_top.toml \
	  $(PNR_RUN) flow/dsc_top/bumps.tcl > $(TOP_DIR)/bumps.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/bumps.log; echo "==> dsc_top bumps failed"; exit 1; }
	@grep -E '^bumps:' $(TOP_DIR)/bumps.log

$(TOP_DIR)/bumps_VSS.vsrc: $(TOP_DIR)/bumps_VDD.vsrc ;

# Static drop of the routed top from its bumps, at the typical corner
dsc_top-ir: $(TOP_DIR)/ir.txt

$(TOP_DIR)/ir.txt: $(TOP_DIR)/final.odb $(TOP_DIR)/bumps_VDD.vsrc $(SDC_dsc_top) flow/dsc_top/run_ir.tcl flow/dsc_top/setup.tcl
	@echo "==> dsc_top drop"
	@env LEVEL=dsc_top BUILD_DIR=$(TOP_DIR) THREADS=$(THREADS) CORNER=typical DATABASE=$(TOP_DIR)/final.odb \
	  SDC_FILE=$(SDC_dsc_top) SDC_HELPER_DIR=$(SDC_HELPER_DIR) REPORT=$@ \
	  $(PNR_RUN) flow/dsc_top/run_ir.tcl > $(TOP_DIR)/ir.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/ir.log; echo "==> dsc_top drop failed"; exit 1; }
	@grep -E '^ir:' $(TOP_DIR)/ir.log
