seq-eco-1: timing ECO on the routed partition, every signal net routed again
=============================================================================

``make route-seq`` with the ECO stage on (``flow/route_hooks/eco.tcl``, 8 threads) on seq-route-3's routed and filled database. In seq-route-3 the ECO removed only the wires of the changed nets, and its detailed route jumped from no violation to 996,611 in its first iteration, for a cause not found. This run removes every signal wire after the incremental global route and routes the whole partition again from the guides, which are the routed database's own except on the changed nets.

Repair on extracted parasitics
------------------------------

Each corner read the same extraction of the routed database (``5_4_eco_before.spef``), with the flow's constraints against the routed tree. In order:

- ``repair_design`` (10% slew and load margins): 52 slew violations, 22 cells resized and 47 buffers inserted on 48 nets.
- ``repair_timing -setup`` with every move: 197 endpoints from -64.56 ps to +0.03 ps at the slow corner, by 33 resized cells (9 up, 24 to a faster threshold voltage) and 4 pin swaps, no buffer.
- ``repair_timing -hold`` with the kit's delay cells: 616 endpoints, 596 cells, worst hold slack +5.0 ps (the margin) at the end.
- Legalizing with every unchanged cell locked; 693 new, moved or resized instances, 1,389 changed nets; 57,922 signal wires removed, then fill.

The hold repair timed the new nets by wire load models (``EST-0027``), since the extraction gives only the nets that existed; the figures after routing and extraction judge it.

Detailed route
--------------

Stopped once, at 22:44, by the project's memory guard when the top's sign-off run reached its peak beside it (iteration 0 complete at 19,724 violations); started again at 22:54 with the top's sign-off still running. The router's count after each iteration::

   iteration   0       1
   violations  19,724  3,225

For comparison, the partition's first detailed route (seq-route-3) counted 19,437, 3,222 and 2,618 after its first three iterations.

The route was still running at the time of this record (iteration 2), so its final database, timing and sign-off are not yet here.
