cluster-place-1: fsc_cluster toward placement (not placed)
==========================================================

Commit 03a3a87, ``make place-cluster`` in the project's build folder on the abstract of seq-place-3 (LEF and one Liberty view per corner, each written in a session of its own from ``constraints/fsc_seq.model.sdc``), on the outline of the floorplan document (432.27 x 332.64 um, spine 94 um). An earlier pass on the abstract of seq-place-2 took the same steps.

Synthesis, the floorplan and the pin placement complete. The top has 21,571 cells with the four partitions and the four instruction store banks, and 7,277 flops, all swapped for scan flops; with the partitions' 103,800 um2 the core is at 77%. Global placement does not settle.

============================================= ================================================ =====================================
Trial                                         Seen                                             Cause and change
============================================= ================================================ =====================================
stock flow                                    overflow near 0.6 for over 1,000 iterations      cells pulled onto the partitions
lane and shaded port buffers fenced in the    the flow's timing-driven placement removed the   the fence is made with the port
south strip                                   buffers first                                    buffers, and the top's placement is
                                                                                               by wire length
texture port fenced in the row channel        2,723 cells still over the partitions at         reset copies and scan buffers pulled
                                              overflow 0.75; detailed placement failed on      toward the partitions' west-edge ring
                                              161 cells more than 100 rows from a row          and scan pins; those pins moved to the
                                                                                               spine side (seq-place-3)
density penalty 0.001 (about twelve times     the top's own cells reached overflow 0.25 in a   kept
the stock one)                                trial without the routability passes
seq-place-3 abstract, all of the above        overflow of the top region 0.45 to 0.65 and of   open
                                              the texture port fence 0.49 to 0.91, the
                                              routability passes reverting to snapshots
============================================= ================================================ =====================================

The lines of the last trial, after 950 iterations::

      950 |   0.6525 |  1.049904e+06 |  -14.06% |  5.46e-11 |
      950 |   0.2898 |  1.049904e+06 |  -14.06% |  1.58e-10 |  (south_strip)
      950 |   0.9083 |  1.049904e+06 |  -14.06% |  3.74e-11 |  (texture_port)

The texture port holds 254 um2 of cells in a fence of 1,690 um2, so its overflow of 0.9 does not come from its size. The next things to look at are the rows that the keep-outs leave inside that fence, and the top's placement without the routability passes, which the partition did not need either.

Not reached: placed timing of the top, its floorplan check and its early sign-off on a placed database.
