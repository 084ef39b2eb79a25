Trial synthesis at six lanes
============================

The first synthesis of the full design, at the planned ``LANES = 6`` with
every unit and all 21 SRAMs, gave 171,634 cells, 44,752 of them registers,
and 39,047 um2 at the slow corner (LVT, registers kept one for one). The
architecture expected 70,000 to 80,000 cells, about 10,000 a lane.

The lane came out at about 26,000 cells in the full synthesis (31,600 when
synthesized alone). Its registers explain most of it: the 64 error sums
(1,280 flops), the line buffer (1,056 flops with four wide read ports), the
edge load and store buffers (about 750 flops) and the two contexts. The
shared units add about 16,000 cells, 5,300 of them in the dispatch's
scoreboard.

Six lanes would also exceed what one sign-off level fits on this machine
(about 110,000 cells). Following the requirements, the estimate is corrected
with the sizing parameter. Three lanes, the low end of the accepted range,
come nearest 80,000: synthesis then gives 90,843 cells (24,284 registers,
1,562 clock gates) and 12 SRAMs. The throughput that the limits state for six
lanes (a level-5 block every 217 cycles) then becomes 1,300 / 3 = 433 cycles,
so the bench figure misses the locked goal and is listed in the pending file.

=====================  ===========  ===========
figure                 six lanes    three lanes
=====================  ===========  ===========
cells                  171,634      90,843
registers              44,752       24,284
SRAMs                  21           12
=====================  ===========  ===========

The layout flow's own synthesis of the same RTL at six lanes counted 170,152
cells a few minutes later, after edits to the lane; the record uses the first
count.
