First routed layout
===================

The RTL of commit 19492a7 went through every stage to the GDS with the
stages of commit 310214f, in about 2.5 minutes on 8 threads.

================================  ============================================
stage                             result
================================  ============================================
placement, ideal clock, SS        WNS +47.6 ps, 103,838 cells
scan stitch                       16 chains of 1,562 to 1,563 flops, scan_en
                                  tree of 1,171 buffers in 4 levels
clock tree                        latency 309 to 330 ps, skew 21 ps, 928
                                  buffers
global route                      330 tracks over the 25% reserve on 324
                                  edges, none short of real tracks
detailed route                    0 violations, signals on M2 to M7
final, extracted                  setup +21.8 ps (SS), hold +9.2 ps (FF),
                                  18,063 um2, 50.8% utilization
================================  ============================================

Three runs decided the clock tree and the routing. Hanging each SRAM on the
nearest register leaf clocked it at 800 to 840 ps, since the only ungated
leaves were far away, and hold repair needed 5,700 buffers. Each column of
SRAMs now takes a tap beside an early enough pin of the free tree, with delay
buffers until the macro is clocked 30 ps before the registers' mean; all 12
land at 272 to 295 ps. The router left 123 faults on M4 at lane 1's candidate
stores, whose 24 nm pins sat half an M5 track off the grid; the macro stage
now moves each macro by whole sites until an M5 track crosses its pins, and
the faults went to 0. Setup repair removed the port buffers that the
electrical check wants on ``n_ready`` and ``s_valid``, so they are kept with
dont_touch.

The sign-off command's ``slack``, ``electrical`` and ``clocks`` checks passed
on this layout (setup +26.5 ps, hold +8.8 ps in both modes, latency 297.5 ps,
skew 26.3 ps, port skew 7.4 ps), and ``grid``, ``placement``, ``macros`` and
``routing`` passed too. The project's own insertion-delay script read at most 307.2 ps
at SS against 380.

Not run: the whole sign-off run, IR drop, DRC, LVS, equivalence and gate
simulation. The global-route overflow against the reserve is open; its hot
spot is the south mouth of the edge-table channel.
