seq-synth-1: first synthesis of fsc_seq
=======================================

Commit 6960bf4, ``make synth-seq`` (Yosys with the slang front end, hierarchical, corner WC, LVT first with SLVT, empty adder map, ``SYNTH_ARGS = -noabc``, DFFHQx4 barred), with ``GROUPS`` at 16 as committed and at 12 in a scratch copy. Commit 03a3a87 then set ``GROUPS`` to 12, whose RTL equals that copy.

========================= ============ ============
Module                    GROUPS = 16  GROUPS = 12
========================= ============ ============
``fsc_writeback``         19,306       19,564
``fsc_operand_collector`` 11,032       11,016
``fsc_group_table``       9,220        6,972
``fsc_ready_select``      3,786        2,834
``fsc_bank`` (four)       2,196        2,196
``fsc_return_queue``      2,026        2,013
``fsc_fetch``             1,846        1,429
``fsc_ring_node``         644          644
partition, all cells      50,202       46,810
standard-cell area        6,357 um2    5,931 um2
========================= ============ ============

Both counts are about twice the estimate of 24,000 cells for a partition, and 12 groups come nearest to it. The write buffers (four entries of 256 bits in each of four banks, 4,096 flops with their entry and drain muxes) and the operand collector's 768-bit crossbar and holding registers make up 60% of the cells and do not depend on ``GROUPS``. The count is still under the 72,000 cells (1.5 times the 48,000 of the size limit) that sign-off's size check allows.

Yosys log lines, at 16 and at 12 groups::

   Chip area for top module '\fsc_seq': 13344.184500
     of which used for sequential elements: 2813.065200 (21.08%)
      50202 1.33E+04 cells

   Chip area for top module '\fsc_seq': 12918.638040
     of which used for sequential elements: 2677.179600 (20.72%)
      46810 1.29E+04 cells

The outline in the floorplan document is sized from the ``GROUPS = 12`` netlist (9,181 flops). The placed runs seq-place-1 (16 groups) and seq-place-2 (12 groups) used an outline of 171.558 x 158.76 um sized the same way from the 16-group netlist.
