seq-route-6: the partition with the clock gates split at the macros, the return queue column's grid and the ECO's estimates
==========================================================================================================================

The partition from its floorplan to its final views at 8 threads, in a clone of commit 7125fc7 with ``CTS_SPLIT_AT_MACROS=1`` and ``QUEUE_COLUMN_POWER=1`` on the command line, on release 1.0's synthesis, and with one change to the ECO (below). Both switches are 1 by default from this run on; with them, ``make`` builds this run. Floorplan to global route took 25 minutes, the detailed route 55 and the ECO 54.

The ECO's stale parasitics
--------------------------

Release 1.0's worst hold slack at FF, -17.1 ps at ``u_writeback/g_buffer[1].g_entry[2].stored[184]``'s scan input from bank 1's ``data_q[184]``, was made by the ECO itself. Before the ECO, that output drove 22.1 fF of wire to its far load, ``g_bank[1].u_bank/_356_`` 60 um west, and the scan input stood at +21.9 ps. The ECO's hold repair put a delay cell (``hold13730``) ahead of the far load, beside the driver, and the net kept the 22.1 fF of its extracted route for the rest of the session (checked by stopping the ECO after each repair on release 1.0's routed database), so the scan input still looked safe; once routed, the net had 1.7 fF of wire and the input -17.1 ps.

``flow/route_hooks/eco.tcl`` now makes placement the source of the estimates that the repairs make for the nets that they change (``est::set_parasitics_src placement`` after reading the extraction), so a changed net is estimated from its pins and every other net keeps its extraction, and runs the hold repair once more after the last slew repair. On release 1.0's routed database the same repairs then left that input at +23.8 ps, and the second hold pass found nothing.

Figures
-------

Stage lines of the flow (SS unless marked; insertion from the clock's entry into the partition):

========================================== ======================= =======================
Figure                                     seq-route-5 (rel. 1.0)  seq-route-6
========================================== ======================= =======================
clk insertion max / skew at 4_cts          346.6 / 70.4 ps         355.1 / 52.5 ps
clk insertion max / skew at 5_1_grt        386.4 / 105.6 ps        365.4 / 54.9 ps
clk insertion max / skew, final            401.6 / 108.4 ps        383.0 / 66.5 ps
setup WNS at 5_1_grt                       +26.7 ps                +30.4 ps
global route overflow                      75                      45
detailed route: violations at the end      0                       0
setup WNS before the ECO (routed)          -18.0 ps                -1.1 ps
hold WNS (TNS) at FF before the ECO        -37.2 (-1,108) ps       -17.9 (-260) ps
ECO: slew buffers, hold cells              55, 997                 78, 619 (and none in the second pass)
setup WNS final                            -7.3 ps                 +5.8 ps
hold WNS final, SS / FF                    -5.5 / -17.1 ps         +13.3 / +6.8 ps
cells / cell area final                    54,216 / 7,632 um2      53,546 / 7,605 um2
========================================== ======================= =======================

Sign-off's ``slack``, ``clocks``, ``electrical``, ``power`` and ``ir`` checks on the final database (``signoff run signoff/fsc_seq.toml --only slack,clocks,electrical,power,ir``, with release 1.0's pending list, whose rows for slack and clocks it then asked to remove)::

   setup_slack_ns=0.006203 hold_slack_ns=0.006767 power_mw=78.05
   pass port_skew/func/SS/clk: 0.034778 ns (at most 0.053335), 0 of 8690 port registers over
   pass slew/func/TT: 40.932 ps (at most 60), 0 of 9430 pins over
   fail slew/func/SS: 56 pins over; worst u_writeback/_19843_/A1 0.3637 ns (at most 0.32)
   fail drop/VSS: 0.46286 % (at most 0.4), 3.24 mV at g_bank[3].u_bank/u_data_gate/delaybuf_7_clk (77.814, 74.25)
   fail drop/VDD: 0.436 % (at most 0.4), 3.05 mV at g_bank[3].u_bank/u_data_gate/delaybuf_7_clk (77.814, 73.98)

So setup and hold meet at every corner in both modes, port skew is 34.8 ps at SS against 53.3 ps (73.7 ps in release 1.0) and clock slew at TT 40.9 ps against 60 ps (68.0 ps). Slew at SS and the static drop stay open:

- 56 pins over 320 ps at SS (55 in release 1.0), none at TT or FF (10 and 8). The ECO repairs slew on its own estimates to 288 ps and then routes every signal net again; the pins over the limit are over on the new routes, which the ECO does not time again.
- The drop's worst is no longer the return queue column (0.530% and 0.542% there in release 1.0) but the tree builder's delay buffers behind bank 3's data gate, which is open in every cycle of the virus run and whose buffers stand side by side at (77.8, 74.3) um.

The partition's whole sign-off run on this database (``signoff run signoff/fsc_seq.toml --record``, with the pending list of commit 6799ae3) gave::

   SIGNOFF OPEN fsc_seq (not signed off): 26 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``. The project's measure (``make ir-drop``) reads 0.591% on ``VDD`` and 0.614% on ``VSS`` at 1.25 times the virus power against 0.5%, at the same delay buffer.

Not run
-------

The slew pins and the delay buffers' hot spot were not repaired: each needs the partition's tree or its ECO again (about two hours to the routed database).
