.. ----------------------------------------------------------------------------
.. k3_kit_eco_archive.rst: the kit ECO stage from the archived database (K3)
.. ----------------------------------------------------------------------------

##############################################################
K3: the ECO level of release 1.2 from the archived database
##############################################################

1 Purpose
=========

Run K3 starts the ECO level ``levuka_tue_eco`` of release 1.2 from the
original level's final database in ``archive/`` (run P13's, byte for byte
P10's), with ``make kit-eco ORIGINAL_ARCHIVE=1 THREADS=8 ROUTE_THREADS=14``
at commit ``df2e406``, in the build folder of run P13, on the same machine
(15 cores at 2.0 GHz).

2 Restore and kit ECO stage
===========================

At 20:56 the restore wrote ``build/flow/6_final.odb``, ``.def`` and ``.v``
again, and all three matched the stored checksums. The kit ECO stage then
timed the start as run K2 did (``kit_eco.log``)::

    [INFO FLW-0100] routed: setup 14.9 ps at SS, hold 8.7 ps at FF, 17.9 ps at TT
    [INFO FLW-0133] 10463 banned instances replaced

and made K2's edits: 89 buffers in 57 nets for slew, 2 cells changed in
threshold for 2 setup endpoints, 340 hold buffers for 511 endpoints, 19,410
nets torn and 1,972 clock nets keeping their wires. Its reroute from the
guides began at about 21:20 and gave K2's markers in each of its first
seven passes: 29,698, 3,870, 2,519, 74, 13, 11 and 11 (K2's eighth pass
ended with 0), at a peak of 42.2 GB in the router by 22:41. The record was
written at 22:56, in the eighth pass. The end of the reroute, the kit fix,
final and GDS stages, views, own checks and sign-off are not in this
record: the session ended within about half an hour, and the build folder
does not outlive it.
