# the wide-memory derivative: the partition's buckets in one 256x256 macro, built by VARIANT=wide into
# build/alpm_partition_wide; the module, its outline and its abstract stay alpm_partition's

WIDE_RTL := rtl/wide/alpm_bucket_memory.sv rtl/wide/sram_256x256.sv
alpm_partition_wide_MEMORIES := fakeram7_256x256
alpm_partition_wide_RTL := $(subst rtl/alpm_bucket_memory.sv,rtl/wide/alpm_bucket_memory.sv,$(subst rtl/sram_256x64.sv,rtl/wide/sram_256x256.sv,$(alpm_partition_RTL)))
alpm_partition_wide_STAGES := flow/partition_wide
alpm_partition_wide_BASE_STAGES := flow/partition
alpm_partition_wide_MODELS := tb/wide/fakeram7_256x256.sv
