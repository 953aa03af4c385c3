# ------------------------------------------------------------------------------
# gds.mk : GDS of the routed design
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

GDS_DEF      ?= $(FINAL_DIR)/xpic.def
GDS_OUT      ?= $(FINAL_DIR)/xpic.gds
GDS_DIR       = $(patsubst %/,%,$(dir $(GDS_OUT)))

KLAYOUT_TECH  = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
CELL_GDS      = $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
MEMORY_GDS    = $(KIT)/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

.PHONY: gds

# ------------------------------------------------------------------------------
# Merge
# ------------------------------------------------------------------------------

# The kit's own cell layouts are merged, not the flow platform's copy, since
# some cells of that copy break licon.8a.
$(GDS_DIR)/gds.stamp: FORCE $(GDS_DEF)
	$(call content_stamp,$(GDS_DEF) flow/gds_merge.py,$(KLAYOUT_TECH) $(CELL_GDS) $(MEMORY_GDS))

$(GDS_OUT): $(GDS_DIR)/gds.stamp
	@echo "stage gds"
	@/usr/bin/time -f "stage gds: %e s, %M kB" -o $(GDS_DIR)/gds.time \
	  python3 flow/gds_merge.py $(GDS_DEF) --top xpic --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(MEMORY_LEF) \
	    --gds $(CELL_GDS) --gds $(MEMORY_GDS) --out $@ > $(GDS_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(GDS_DIR)/gds.log; exit 1; }
	@grep '^gds_merge:' $(GDS_DIR)/gds.log
	@cat $(GDS_DIR)/gds.time

gds: $(GDS_OUT)
