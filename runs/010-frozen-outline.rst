Layout at the frozen outline
============================

After the RTL freeze (commit d65a0ac) the design was laid out at the frozen
outline of 262.656 x 164.160 um, first with the old power grid and then with
the M8/M9 mesh (commit db270f1).

With the old grid the detailed router left 29 violations (26 metal spacing on
M5, 3 cut spacing on V4), all at the pin edge of lane 2's candidate stores.
The grid's M4-to-M9 stacks from an M9 strap 0.1 um inside that edge stood in
the router's way to the pins. With the mesh the same stores happened to sit
clear of the straps, and the whole sign-off run on that layout passed every
check but the throughput goal and the record (26 passed). Its figures:

=============================  ===========================
figure                         value
=============================  ===========================
setup slack, SS, mode func     +33.0 ps
hold slack, FF                 +6.7 ps
clock latency / skew           293.8 / 30.3 ps
port skew                      11.4 ps
power, workload                104.0 mW (76.6 mW in the SRAMs)
IR drop, bumps on M9           1.20% (8.4 mV)
drc, lvs, routing              pass; 0 router violations
mutants, all / control         93.3% / 90.0%
=============================  ===========================

Global routing still overflowed its 25% track reserve by 130 tracks on 127
gcell edges, 83 of them on M6. The congestion report put most of it in the
band under the centre column (x 100 to 140 um, y 20 to 60 um), where every
lane's wires to the shared units cross, and at the output buffer's pin
channel, which the router called its tightest area (103% of what detailed
routing can fill). These changes were tried, each judged at global route:

====  =============================================  ========  =============
run   change                                         overflow  setup at GR
====  =============================================  ========  =============
r010  none                                           130       +26.5 ps
r011  routability-driven placement                   130       +26.5 ps
r012  placement density 0.58                         58        +8.6 ps
r013  track reserve 20%                              28        +19.2 ps
r014  partial blockage at 45% under the centre       stopped   
r016  density 0.58, output channel 10.8 um           97        +17.5 ps
r018  reserve 20%, channel 10.8 um, strap clearance  15        +23.6 ps
====  =============================================  ========  =============

The placer's own estimate stayed under its threshold, so routability-driven
placement changed nothing. The detailed placer took the partial blockage for
a hard one and stopped on the taps under it. The wider output channel moved
lane 1's stores so that a strap stood 0.2 um inside their pin edge again, and
detailed routing of r016 ended with 625 violations on M4. From r018 on, each
macro moves by whole sites until the first M9 strap inside its pin edge is at
least 1 um away.

Run r018 keeps a 20% reserve and routes with no violation at detailed route.
Its 15 tracks of overflow lie on single gcell edges, each one track over the
reserve, and none lies over the full track capacity. Global routing without
overflow against the reserve is therefore not reached and is listed as open.
