Synthesis counts and INDEX_SLOTS
================================

The first synthesis of the full RTL (commit 4be7b0b, ``INDEX_SLOTS`` 24) with
the flow's settings (LVT, RVT and SLVT, ``-noabc``, no adder map) gave::

    52701 1.82E+04 cells
    Chip area for module '\coniston_lfu': 18227.718960

that is 12,095 flops and 7,220 um2 of standard cells besides the macros. The
floorplan was sized from it (see the floorplan note).

Commit 5cd282d took the ready inputs out of the credit, index and counter
arithmetic (see ``place-1``). Forming values for both outcomes of each
acceptance grew the count at the same setting, and a second pair of runs with
``VERILOG_TOP_PARAMS`` set each way gave:

.. list-table::
   :header-rows: 1

   * - INDEX_SLOTS
     - Cells
     - Area (um2, with macros)
   * - 24
     - 56,675
     - 18,631
   * - 16
     - 51,803
     - 18,047

One slot is worth about 610 cells across the four ports. 16 is the value in
the allowed range of 16 to 32 nearest 52,000, and it was set in commit
a6f7884. The count is 197 under the planned figure.
