cluster-place-2: fsc_cluster placed, timing far from closed
===========================================================

Commit 6d4ca47 with the detailed placer's displacement setting of this record, ``make place-cluster`` in the project's build folder, on the abstract of seq-place-3. The run was stopped during the setup repair after detailed placement, so no ``3_place.odb`` was written and no layout picture was made.

Three causes kept the top from placing in cluster-place-1, and each was fixed where it arose.

The fence that held the texture port in the east half of the row channel kept the global placer's overflow at 0.9 there and near 0.6 for the whole top. Without that fence, and without the placer's routability passes (which the partition does not use either), global placement settles in 74 s::

      230 |   0.1707 |  1.161779e+06 |   +5.11% |  1.59e-06 |
   [INFO GPL-1014] Final placement area: 4189.55 (+0.00%)

The setup check after global placement then found 8,504 supply pins on no net: ``buffer_ports`` made the port buffers, the lane buffers were marked do not touch, and ``global_connect`` skips such cells. The hook now connects the buffers first. The same check found the two reset pins without an arrival, and so the reset synchronizers' first stages unconstrained; each pin is now referred to its synchronizer's clock at no delay, under its maximum delay. After both fixes the check is clean for the flow's, the functional and the shift constraints.

Detailed placement failed on 11 cells: three repair buffers dropped over ``u_seq2`` and eight texture-port cells in the 2 um margin east of ``u_seq1``, where no row is. With a displacement of up to 200 um the placer legalized every cell (``Total Placement Failures: 0``).

======================================== ===================== =====================
Figure                                   cluster-place-1       cluster-place-2
======================================== ===================== =====================
global placement                         did not settle        74 s, overflow 0.17
cells after synthesis                    21,571                21,571
buffers from repair_design                                     2,562 in 801 nets
detailed placement                       161 cells failed      legal
WNS, slow corner, start of setup repair                        -1,070 ps
TNS, slow corner, start of setup repair                        -1,982 ns
violating endpoints                                            5,629
======================================== ===================== =====================

The worst endpoint is the ``scan_en`` pin of each partition. The flow's constraints leave ``scan_en`` free at the functional period, so that placement and repair see the shift paths, and so every path from the ``scan_en`` port through the partition's model to its scan flops must fit one 1.0667 ns cycle, which no scan enable tree does. Sign-off holds ``scan_en`` by case analysis in each mode and never times these paths. The next run bounds the ``scan_en`` paths in the flow's constraints by the shift period. The second group of endpoints is the texture port's return register, whose cells are now spread between the spine and the east edge since the fence was dropped; the texture port needs a fence with rows that the placer can fill.

Not reached: the placed top's timing after repair, its layout picture, the floorplan check and early sign-off on a placed top.
