===================================
R08 Partition ECO attempt, stopped
===================================

Run
===

A script on the routed database of run R06 (stage 6_eco between detailed
routing and the final database), with its own extraction at every corner
and 5 threads. It was stopped in detailed routing and is not part of the
committed flow.

Edits
=====

The extraction found the same five slew pins as sign-off. The edits and
their effect on the unchanged wires at SS are listed below.

=====================================  =======================  ============  ===========
Object                                 Change                   Before        After
=====================================  =======================  ============  ===========
u_compactor/offset_list_q[216]         SDFHx1 to SDFHx2         333.3 ps      196.7 ps
u_window/_13666_                       OR3x1 to OR3x2           330.5 ps      182.5 ps
leaf buffer of out_valid and out_last  BUFx8_L to BUFx12f_L     +51.5 ps      +40.8 ps
=====================================  =======================  ============  ===========

No leaf of the ungated tree within 30 um had its registers near the mean,
so the leaf buffer of the two late output registers was sized instead of
moving them. The skew figure is the change of the pins' latency, not a
sign-off figure. Legalisation moved three cells by at most 0.5 um, and 11
nets lost their wires.

Failure
=======

The database still held the global-route guides of all 42,460 nets, and
detailed routing laid every net again over its old wires: 597,220
violations at 30% of the first pass. With the guides cleared on all but
the 11 changed nets, the first pass still showed 597,234 violations at
30%, with markers on untouched nets such as halo_rdata[15]. The run was
stopped, and no ECO database, GDS or views were written.

Next
====

Either find why kept wires are flagged, or destroy the wires of every net
while keeping its guides, as a full detailed route of about 20 minutes,
then rebuild the final database, GDS and views and run sign-off again.
