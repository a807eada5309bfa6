cluster-route-3: the top's detailed route
=========================================

The top's detailed route on cluster-route-2's global route (placement on the partition's seq-route-2 pins, clock tree and global route on ``build/fsc_seq/views_grt``), 6 threads. The partition's pins are unchanged since (seq-route-3 places them where the views have them), so the routes fit the partition of seq-route-3. The stages were started by ORFS's own targets with the flow's settings, ``do-5_2_route do-5_3_fillcell`` with ``ROUTED_PARTITION_VIEWS=build/fsc_seq/views_grt``, while the partition's stages ran under ``make``, since a second ``make`` would evaluate the partition's stamps at the same time.

First detailed route
--------------------

The router's count of violations after each iteration::

   iteration   0      1     2    3    4    5   6   7   8 to 10   11 to 14   15 to 25   26, 27
   violations  10,579 1,394 708  124  102  98  67  64  55        23         15         10

Iteration 0 took about 40 minutes and iteration 1 about 15; the later ones took one to three minutes, with a longer one now and then. What was left after iteration 10 (14 shorts, 32 metal spacing, 8 end-of-line keep-out, 1 cut spacing) lay at pins: on M6 at the east edges of the west partitions (x = 169 um) and at the west edges of the east ones (x = 263 um and 430 um), on M5 at the lane and shade ports of the die's south edge (y = 0.23 um) and on M4 at the north edge (y = 332.4 um).

The route was stopped in iteration 30 at 10 violations, when the partition's detailed route (seq-route-3) reached its own peak of memory: the top's router had grown from 18.5 GB to 25 GB, and the machine's 47 GB would not hold both. The top's router now stops after 20 iterations (``DETAILED_ROUTE_END_ITERATION``).

The second run, with the 20-iteration bound, was started on the same global route and stopped twice: once by the project's memory guard when the partition's ECO run reached 26 GB (in iteration 1, at 10,134 violations), and again in its iteration 0 (70%, 5,841 violations, 38 minutes) so that the landing checks had the machine's cores, since it could not end within the session. The top has no routed database from this session.
