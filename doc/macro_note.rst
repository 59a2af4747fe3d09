Macro count and area
====================

The slice was planned on the 256x128 single-port macro, which the memory
release withdraws. It is rebanked on the 256x64 macro at the same capacity
and the same lookup latency. This note compares the two bankings. The macro
sizes are those of the kit's LEF views (``fakeram_256x128`` 16.72 x 84.0 um,
``fakeram_256x64`` 16.72 x 42.0 um).

.. list-table:: Macros by banking
   :header-rows: 1

   * - store
     - bits
     - 256x128 banking
     - 256x64 banking
   * - pivot index, 1,024 words of 64 bits
     - 65,536
     - 2 macros, two words a row
     - 4 macros, one word a row
   * - buckets of one partition, 256 rows of eight 32-bit entries
     - 65,536
     - 2 macros, a bucket across both
     - 4 macros, a bucket across all four
   * - slice (index and four partitions)
     - 327,680
     - 10 macros
     - 20 macros

.. list-table:: Macro area
   :header-rows: 1

   * - banking
     - area of one macro
     - macros
     - total
   * - 256x128
     - 1,404.48 um²
     - 10
     - 14,044.8 um²
   * - 256x64
     - 702.24 um²
     - 20
     - 14,044.8 um²

The total macro area is unchanged, since the new macro is the old one's
height halved at the same width. The count doubles, so a bucket read now
spans four macros, each with its own row register beside it, and the index
read selects one of four macros where it selected one of two words. The
lookup keeps its latency of 9 edges (Specification, Lookup pipeline), which
the testbench measured in the top's sign-off run t-signoff-3. The
extra macro edges cost the halos and channels between them, which the
floorplan derives (Specification, Floorplan). No netlist, DEF or GDS of
either level holds the 256x128 macro (the withdrawn-macro check, Top,
sign-off).
