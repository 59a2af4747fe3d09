# top level, with the partition as a hardened block read through its abstract

PARTITION_ONLY := $(filter-out rtl/alpm_pkg.sv rtl/sram_256x64.sv rtl/clock_gate.sv,$(alpm_partition_RTL))
alpm_top_MEMORIES := fakeram_256x64
alpm_top_RTL := rtl/alpm_pkg.sv $(filter-out rtl/alpm_pkg.sv $(PARTITION_ONLY),$(sort $(wildcard rtl/*.sv)))
alpm_top_STAGES := flow/top
alpm_top_MODELS := tb/fakeram_256x64.sv

# The derivative's top is the standard routed top, with the derivative's partitions in it.
alpm_top_wide_MEMORIES := $(alpm_top_MEMORIES)
alpm_top_wide_RTL := $(alpm_top_RTL)
alpm_top_wide_STAGES := $(alpm_top_STAGES)
alpm_top_wide_MODELS := tb/fakeram_256x64.sv tb/wide/fakeram7_256x256.sv
alpm_top_wide_SDC_NAME := alpm_top
ifeq ($(CONFIG),alpm_top_wide)
FINAL_SOURCE := $(BUILD)/alpm_top/final
endif

# The top's clock taps are sized on its routed wires, so its layout comes from the ECO stage.
ifeq ($(LEVEL),alpm_top)
ECO ?= 1
endif

# slow-corner abstract of the placed or routed partition
PARTITION_VIEWS ?= $(BUILD)/alpm_partition$(if $(VARIANT),_$(VARIANT))
PARTITION_LEF ?= $(PARTITION_VIEWS)/alpm_partition.lef
PARTITION_LIB ?= $(PARTITION_VIEWS)/alpm_partition_slow.lib

# The partition's views join the memories' at this level. This file is read before the Makefile sets
# the macro lists, so the lists are given whole and held against that later assignment.
ifeq ($(LEVEL),alpm_top)
override MACRO_LEFS = $(foreach name,$(MEMORIES),$(call memory_view,$(name),2)) $(PARTITION_LEF)
override MACRO_LIBS = $(foreach name,$(MEMORIES),$(call memory_view,$(name),3)) $(PARTITION_LIB)
endif

.PHONY: top-place top-early

top-place:
	$(MAKE) LEVEL=alpm_top place

top-early:
	$(MAKE) LEVEL=alpm_top early

# The partition's own GDS fills its cell in the top's merge.
ifeq ($(LEVEL),alpm_top)
CELL_GDS += --blocks $(PARTITION_VIEWS)/final.gds
endif

# scan shift through the top's nine chains, with the partitions' routed netlist inside
# (the derivative's top has the standard top's layout and chains, with the derivative's partitions)
TOP_BUILD_LEVEL := $(BUILD)/alpm_top$(if $(VARIANT),_$(VARIANT))
TOP_SCAN_SHIFT := $(TOP_BUILD_LEVEL)/reports/scan_shift_chains.txt
.PHONY: top-scan-shift
top-scan-shift: $(TOP_SCAN_SHIFT)

$(TOP_SCAN_SHIFT): $(TOP_BUILD_LEVEL)/final.def $(PARTITION_VIEWS)/final.def scripts/scan_shift.sh tb/alpm_scan_shift_tb.sv
	sh scripts/scan_shift.sh alpm_top $(TOP_BUILD_LEVEL)/final.v $(TOP_BUILD_LEVEL)/scan_shift "$(CELL_MODELS) $(alpm_top$(if $(VARIANT),_$(VARIANT))_MODELS)" \
		$(PARTITION_VIEWS)/final.v $(BUILD)/alpm_top/reports/scan_chains.txt > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	mv $@.log $@
	tail -n 12 $@

# the top's GDS holds the partition's
ifeq ($(LEVEL),alpm_top)
$(BUILD_LEVEL)/final.gds: $(PARTITION_VIEWS)/final.gds
endif
