============
Run records
============

.. sectnum::

Run table
=========

Each run that decided something has a record in this folder. Setup and hold
slack are at the slow corner (setup) and as read by OpenSTA on the database
of the stage named, with the project's SDC, scan flops, clock gates, 5% OCV
derates and clock uncertainty in. Slack before clock tree synthesis is with
ideal clocks. Cell area counts standard cells without the SRAMs and lanes.

================= ====== ============== ========= =========== =========== ============== ===== ============== ===================
Run               Level  Stage reached  WNS (ps)  TNS (ps)    Hold (ps)   Overflow       DRC   Cell area um2  Record
================= ====== ============== ========= =========== =========== ============== ===== ============== ===================
lane-synth-eb     lane   synthesis      n/a       n/a         n/a         n/a            n/a   3,818          lane-synth-eb.rst
lane-place-1      lane   placement      -100.3    -4,424      -23.0       n/a            n/a   not recorded   lane-place-1.rst
lane-place-3      lane   placement      +128.1    0           -23.6       n/a            n/a   4,310          lane-place-1.rst
lane-cts-5        lane   clock tree     +64       0           +15         n/a            n/a   not recorded   lane-grt-7.rst
lane-grt-7        lane   global route   not read  not read    not read    813 / 12       n/a   not recorded   lane-grt-7.rst
top-place-5       top    placement      -1,124.8  -45,185     -24.4       n/a            n/a   not recorded   top-place-5.rst
top-place-5b      top    placement      -252.4    -2,448      -68.4       n/a            n/a   4,652          top-place-5.rst
lane-place-8      lane   placement      +116.5    0           not read    n/a            n/a   not recorded   lane-grt-7.rst
top-place-6       top    placement      -292.8    -17,258     -102.3      n/a            n/a   4,598          top-place-6.rst
top-place-7       top    placement      -169.1    -6,001      -102.3      n/a            n/a   not recorded   top-place-6.rst
top-place-8       top    placement      -17.1     -17.1       -102.3      n/a            n/a   not recorded   top-place-6.rst
lane-cts-9        lane   clock tree     -55.1     -59.9       +15.0       n/a            n/a   not recorded   lane-cts-10.rst
lane-cts-10       lane   clock tree     -9.7      -18.0       -4.0        n/a            n/a   not recorded   lane-cts-10.rst
lane-grt-10       lane   global route   not read  not read    not read    over 2,000     n/a   not recorded   lane-grt-10.rst
lane-grt-11       lane   global route   -25.1     -25.1       +13.0       0              n/a   not recorded   lane-grt-10.rst
lane-route-11     lane   GDS            +1.0      0           -161.8      0              0     5,844          lane-route-11.rst
top-place-9       top    placement      not read  not read    not read    n/a            n/a   not recorded   top-cts-12.rst
top-cts-9         top    clock tree     -1,521.8  -104,099    -189.8      n/a            n/a   not recorded   top-cts-12.rst
top-cts-11        top    clock tree     -439.0    -60,764     -300.6      n/a            n/a   not recorded   top-cts-12.rst
top-cts-12        top    clock tree     -703.6    -51,766     -234.8      n/a            n/a   not recorded   top-cts-12.rst
top-route-12      top    global route   not read  not read    not read    0              n/a   not recorded   top-route-12.rst
lane-route-13     lane   GDS            -28.1     -136        -131.1      0              0     5,832          lane-route-13.rst
top-route-13      top    GDS            -162.9    -6,682      -61.0       0              n/a   7,033          top-route-13.rst
top-route-14      top    global route   -153.6    -2,470      -182.4      0              n/a   not recorded   top-route-14.rst
lane-eco-14       lane   ECO, GDS       -39.8     -40         -130.9      not read       0     5,966          lane-eco-14.rst
bench-15          lane   bench          n/a       n/a         n/a         n/a            n/a   n/a            bench-15.rst
top-route-15      top    GDS            -214.8    -20,760     -24.1       0              0     7,303          top-route-15.rst
lane-eco-16       lane   ECO, GDS       -36.7     -37         -130.8      0              0     5,965          lane-eco-16.rst
top-eco-17        top    global route   -111.3    not read    -71.4       0              n/a   not recorded   top-eco-17.rst
lane-eco-18       lane   ECO, GDS       +6.6      0           -149.2      0              0     5,953          lane-eco-18.rst
top-grt-18        top    global route   -68.3     -436        -91.2       0              n/a   not recorded   top-grt-18.rst
top-cts-19        top    clock tree     -319.9    -24,905     +14.6       n/a            n/a   not recorded   top-cts-19.rst
lane-eco-20       lane   ECO, GDS       +9.8      0           +6.6        0              0     5,953          lane-eco-20.rst
top-grt-20        top    global route   -37.6     -270        +18.4       0              n/a   not recorded   top-grt-20.rst
top-eco-21        top    GDS            -10.9     -29         -58.7       0              0     7,156          top-eco-21.rst
lane-cts-22       lane   global route   +5.3      0           +15.0       0              n/a   not recorded   lane-cts-22.rst
top-eco-22        top    ECO, GDS       +7.4      0           -47.1       not read       n/a   not recorded   top-eco-22.rst
lane-eco-23       lane   ECO, GDS       +8.0      0           +7.0        0              0     5,957          lane-eco-23.rst
lane-eco-24       lane   ECO, GDS       +6.0      0           +6.3        0              0     5,957          lane-eco-24.rst
top-cts-24        top    clock tree     -109.4    -1,344      -75.1       n/a            n/a   not recorded   lane-eco-24.rst
top-eco-24        top    ECO, GDS       -23.2     -74         -35.2       0              0     7,410          top-eco-24.rst
top-launch-25     top    repair, GDS    +5.2      0           -33.8       0              0     7,450          top-launch-25.rst
top-fix-26        top    repair, GDS    +5.6      0           +2.8        0              0     7,476          top-fix-26.rst
lane-eco-30       lane   ECO, GDS       +14.2     0           +10.1       0              0     5,853          lane-eco-30.rst
top-grt-30        top    global route   -130.9    -598        -12.5       0              n/a   not recorded   top-grt-30.rst
lane-eco-35       lane   ECO, GDS       +74.4     0           +5.1        not read       0     5,886          lane-eco-35.rst
top-finish-35     top    ECO, GDS       +12.6     0           +12.5       not read       0     7,799          top-finish-35.rst
lane-eco-37       lane   ECO, GDS       +73.7     0           +4.8        not read       0     5,885          lane-eco-37.rst
top-build-37      top    last ECO, GDS  +13.4     0           +8.3        not read       0     7,799          top-build-37.rst
================= ====== ============== ========= =========== =========== ============== ===== ============== ===================

Overflow 813 / 12 is the most tracks wanted against those available in one
global-routing cell at the centre of the elastic buffer. From lane-cts-9 on,
slack after the clock tree was read with both corners loaded in the flow's
own session (lane-cts-9, lane-cts-10, top-cts-9, top-cts-11) or with one
corner loaded (lane-grt-11 and top-cts-12, by flow/report_timing.tcl); the
hold column of top-cts-12 is shift mode at FF (functional hold -48.1 ps), and
that of top-eco-21 is shift mode at FF (functional hold -17.5 ps at FF).
Runs lane-eco-30 and top-grt-30 are of the RTL and constraints of commit
3f267ce. The figures of lane-eco-35, top-finish-35, lane-eco-37 and top-build-37 are
the sign-off command's whole runs: setup in functional mode at SS, the worst hold of any
mode and corner (functional at FF for the lane, shift at FF for the top). The hold column of top-grt-30 is shift mode at FF, read by
flow/report_timing.tcl after global routing (functional hold +7.7 ps at FF).
The figures of top-cts-24 are the flow's own at the end of the top's clock
tree stage (4_1_cts.log, after its repair_timing, with both corners loaded):
the top built on the views of lane-eco-24, which was still running (global
routing) when its row was written.
The figures of top-route-13 are the sign-off command's, read in groups with
``--only``: setup in functional mode at SS and hold in shift mode at SS.
The figures of top-route-14 are the flow's after the tree, with both corners
loaded (its hold is at tx_data[2], against the forwarded clock, whose latency
mixes corners in such a session); it was stopped during global routing.
The figures of lane-route-11 and lane-route-13 are the sign-off command's:
setup in functional mode at SS, hold in shift mode at SS (functional hold
+11.8 and +11.2 ps at FF), and the DRC deck's count. Those of lane-eco-14 are
the sign-off command's on the lane after its ECO (functional hold +12.3 ps at
FF, register hold in shift mode -51.6 ps at SS).
Those of top-route-15 are the sign-off command's whole run: setup in
functional mode at SS, hold in shift mode at SS (functional hold -2.4 ps at
FF), and the DRC deck's count beyond the stock classes.
Those of lane-eco-16 are the sign-off command's whole run on the rebuilt lane
after its ECO: setup in functional mode at SS (one endpoint), output hold in
shift mode at SS (functional hold +12.2 ps at FF, register hold in shift mode
-50.9 ps at SS).
The figures of top-eco-17 are the flow's after global routing, with both
corners loaded, at the forwarded clock's outputs; it was cut off in detailed
routing.
Those of lane-eco-18 are the sign-off command's whole run: setup in
functional mode at SS, output hold in shift mode at SS (functional hold
+12.6 ps at FF, register hold in shift mode +6.7 ps at FF).
Those of top-grt-18 are flow/report_timing.tcl's on the database after global
routing, one corner a session with placement parasitics: setup in functional
mode at SS, hold in functional mode at FF (shift mode -127.9 ps at FF).
Those of lane-eco-20 are the sign-off command's whole run: setup in
functional mode at SS, the worst hold of all modes and corners (shift mode at
FF); every slack item passed, and the second whole run read SIGNOFF OPEN, open
on Liberty's slew at two pins.
Those of top-grt-20 are flow/report_timing.tcl's on the database after global
routing, one corner a session with placement parasitics and clock wires on
M5: setup in functional mode at SS, hold in functional mode at FF (shift mode
-21.9 ps at FF).
Those of top-cts-19 are flow/report_timing.tcl's on the database after the
tree and its shift-mode pass, one corner a session with placement parasitics
and, from this run on, clock wires estimated on M5: setup in functional mode
at SS, hold in functional mode at FF (shift mode +14.5 ps at FF).
Those of lane-cts-22 are the flow's own after its clock tree and shift pass
(both corners loaded, placement parasitics): setup in functional mode, hold
in shift mode; the overflow is its global routing's. Its detailed routing was
stopped.
The figures of top-fix-26 are the sign-off command's whole run on 11_eco
(SIGNOFF PASS), read as those of top-eco-24.
The figures of top-launch-25 are the sign-off command's whole run on 9_eco,
read as those of top-eco-24.
The figures of top-eco-24 are the sign-off command's whole run on the routed
ECO database (7_eco): setup in functional mode at SS, hold in shift mode at
FF (functional hold +6.1 ps at FF), the overflow of its global routing and
the DRC deck's count beyond the stock classes.
Those of top-eco-22 are the ECO's own estimates (extracted parasitics on
unchanged nets, placement estimates on changed ones): setup in functional
mode at SS after its setup pass, hold in shift mode after its shift step
(functional hold -11.1 ps at FF); its detailed routing ended at 0
violations, and its database was lost before `signoff` read it.
