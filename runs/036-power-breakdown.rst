Power breakdown of release 1.0.1
================================

This run splits the sign-off power of release 1.0.1 by cell group, by unit and by
cause, before any change for power. The inputs are the power check's results
of the release runs, run 034 for revision A and run 035 for revision B: each
instance's internal, switching and leakage power from the workload run at TT
(``power/instances.tsv``), each pin's toggle rate and duty from the same run,
the final netlist and the SRAM views that the check used. The configuration
adds 2 mW to each of the 12 SRAMs, which is not in the instance table. The
split ran as::

    taskset -c 14 python3 scripts/power_breakdown.py A=REVISION_A_RESULTS \
        B=REVISION_B_RESULTS --work WORK --output tables.rst

The tables at the end are the script's output as written. The script fails
on a missing input, a missing figure or a line that it can't parse. Given a
copy of revision A's results with ``instances.tsv`` cut off in mid-line, it
stopped with ``instances.tsv:393786: expected 6 fields, got 1`` and exit
code 1. It failed the same way on a ``report.json`` without
``clock_power_mw``, and on a folder with no ``report.json``.

Groups and units
----------------

Cells are classified from the final netlist. The clock group holds every
cell that the clock reaches from the ``clk`` port before a register or SRAM
clock pin (tree buffers, SRAM branch buffers, the port buffer and the 1,613
ICG cells). Registers are the SDFH cells, SRAMs the four macro types, and
the rest is combinational. With the configured 24 mW added to the SRAMs,
the four groups give report.json's clock, sequential, combinational and
macro figures to within 1e-4 mW, and the internal, switching and leakage
sums agree to within 1e-6 mW.

A unit is taken from the instance name where synthesis kept the hierarchy
(registers, SRAMs and the RTL's clock gates). The flattened cells, and the
1,609 clock gates that synthesis inferred, go to the unit of their nearest
named loads, or failing that of their nearest named drivers. Tree and SRAM
branch cells and the clock port buffer form the clock tree. Port, scan,
reset-pipeline and repair buffers at the top (``hold*``, ``rebuffer*``,
``load_slew*``) are the rest.

========================  ==========  ==========
figure (mW)               revision A  revision B
========================  ==========  ==========
total                     103.437     102.461
SRAMs, Liberty            52.610      52.609
SRAMs, configured         24.000      24.000
clock network             11.028      10.041
sequential cells          11.881      11.874
combinational cells       3.918       3.938
leakage, all cells        1.706       1.704
each lane                 25.5        25.5
edge table                9.97        9.97
clock tree                8.83        7.73
packer                    5.54        5.54
========================  ==========  ==========

Where the power goes
--------------------

The SRAMs draw 74% of the block, and 50.86 of their 52.61 mW of Liberty
power is internal power at their clock pins. The four views give each clock
pin 1.345 pJ on every rising and every falling edge, with no condition on
the chip enable, while a data, address or enable pin costs 0.013 pJ a
transition. Each clock pin therefore draws 2.826 mW at 1.05 GHz whatever
the SRAM does, and a candidate store, with a read and a write clock, draws
5.65 mW. In release 1.0.1 the wrappers tie every SRAM clock pin to the
register tree, so all 18 pins see two edges a cycle. The edge-table banks
are enabled in 0.5% of cycles and the output buffer in 3.2%, yet they draw
as much as the grid buffers, which are enabled in 40%. If each port's clock
ran only in the cycles in which its enable is high, the clock pins would
draw 18.1 mW instead of 50.9 mW. That estimate rests on the typical-only
abstract views, so it is an estimate of the model, not of a real macro.

The SRAM enables in the release RTL were read to find reads whose data is not
used. The edge-table banks are enabled only for a granted load or store,
the output buffer only to push or pop a word, and the grid buffer for pass
and commit target reads, ingest and edge writes and drain reads. The
commit's target reads already skip a word that was just read. Every one of
these reads is used. The candidate stores are the exception. The line-buffer
fill reads both stores once for every point that it issues, one 64-bit word
for one 11-bit value, with no hold of the last word. Points that follow each
other in a word thus read it again up to five times, and only one value of
each read is used. This does not change the power in these views while the
clock pins toggle every cycle. It matters once the clocks are gated, because
the read ports are enabled in 35% to 41% of cycles.

The clock network is the next share (11.0 mW in A, 10.0 mW in B). Revision
A's tree has 1,024 buffers (549 BUFx12 and 329 BUFx24), and revision B's
rebuilt tree drives the same 25,001 registers with 724, 1.1 mW less. Each
SRAM branch buffer (BUFx12, about 50 fF) switches at two edges a cycle,
25.9 uW each. Of the 25,001 registers, 23,316 (93%) sit behind a clock gate,
and the gated clocks run in 25.5% of cycles, weighted by register. The
lanes' own gates are enabled in 87% to 91% of cycles, so they save little
under the workload, and the 1,685 ungated registers draw 2.2 mW. The
registers draw 11.9 mW, mostly SDFHx1 internal power (10.7 mW in 24,173
cells).

Data nets switch only 2.9 mW in all. The largest are repair buffers in the
lanes that drive 11 to 21 loads of 58 to 113 fF at about 0.26 edges a
cycle, 4 to 8 uW each. Of the 27,444 cells of size x2 and up outside the
clock network in revision A (27,812 in B), 15,040 (14,719) have more than
150 ps of setup slack at SS in mode func, and 1,253 have no timed path in
that mode. They draw 1.2 mW (1.1 mW) in all, so downsizing them would save
at most about 1% of the block.

Measures this points to
-----------------------

==  ============================================  ===================================
no  measure                                       motivating lines
==  ============================================  ===================================
1   a clock gate on each SRAM port, enabled       SRAM clock pins: 50.861 mW, 18.112
    with its chip, read or write enable           mW if clocked only when enabled;
                                                  edge banks ce duty 0.005, output
                                                  buffer 0.032
2   one read of a candidate-store word for all    fill store reads, one word a value;
    its values in the fill, once 1 is in          ren duty 0.354 to 0.405
3   revision A's clock tree with fewer and        clock network 11.028 mW (A) against
    smaller buffers, as revision B's shows        10.041 mW (B); 1,024 against 724
                                                  buffers
4   gates for the 1,685 ungated registers         ungated registers 2.218 mW, gated
                                                  clocks at 25.5% of cycles
5   downsizing sized cells with slack to spare    15,040 cells over 150 ps at SS,
                                                  1.2 mW
==  ============================================  ===================================

The configured 2 mW of each SRAM (24 mW) does not depend on the design.

What was not done
-----------------

The read counts of the candidate stores come from reading the RTL; no
simulation probe counted repeated words. The gated SRAM figure assumes that
an enable's duty equals the share of cycles in which the port is enabled,
and leaves out the gates' own power and any added clock buffers. Slack was
taken at SS only, from the sign-off run's effective SDC of mode func and
its SS parasitics, with one thread; the power corner (TT) was not timed.
No layout, sign-off or power run was started.

Revision A
----------

Power by group (mW), against report.json; internal, switching and leakage sums differ from its figures by 9.5e-07 mW at most.

=============  ========  =========  =======  ==========  =======  =======  ==========
group          internal  switching  leakage  configured  total    report   difference
=============  ========  =========  =======  ==========  =======  =======  ==========
clock          5.204     5.810      0.013                11.028   11.028   +0.0000
sequential     11.183    0.626      0.071                11.881   11.881   +0.0000
combinational  1.542     2.302      0.075                3.918    3.918    +0.0000
SRAM           50.890    0.173      1.547    24.000      76.610   76.610   -0.0000
total          68.820    8.911      1.706    24.000      103.437  103.437  -0.0000
=============  ========  =========  =======  ==========  =======  =======  ==========

Power by unit (mW, SRAMs with their configured 2 mW).

==========  =====  ======  ===========  ===========  ======  =====
unit        cells  SRAM    clock cells  other cells  total   share
==========  =====  ======  ===========  ===========  ======  =====
lane 0      26817  20.581  0.677        4.193        25.452  24.6%
lane 1      25981  20.575  0.664        4.206        25.445  24.6%
lane 2      25694  20.582  0.672        4.274        25.528  24.7%
ingest      1026   0.000   0.027        0.248        0.275   0.3%
dispatch    6989   0.000   0.035        1.720        1.755   1.7%
edge table  1388   9.909   0.011        0.048        9.968   9.6%
packer      4834   4.963   0.116        0.462        5.541   5.4%
clock tree  1024   0.000   8.825        0.000        8.825   8.5%
rest        8567   0.000   0.000        0.647        0.647   0.6%
==========  =====  ======  ===========  ===========  ======  =====

SRAM clock pins: 50.861 mW of the SRAMs' 50.890 mW internal power is charged at the clock pins, whatever the enable. Clocked only when enabled, they would draw 18.112 mW.

===================================  ====  ===========  ============  ======  ===========  ===========
SRAM                                 pin   edges/cycle  clock pin mW  enable  enable duty  if gated mW
===================================  ====  ===========  ============  ======  ===========  ===========
g_lane[0].u_lane.g_store[0].u_store  rclk  2.00         2.826         ren_in  0.370        1.045
g_lane[0].u_lane.g_store[0].u_store  wclk  2.00         2.826         wen_in  0.482        1.363
g_lane[0].u_lane.g_store[1].u_store  rclk  2.00         2.826         ren_in  0.388        1.097
g_lane[0].u_lane.g_store[1].u_store  wclk  2.00         2.826         wen_in  0.485        1.370
g_lane[0].u_lane.u_grid              clk   2.00         2.826         ce_in   0.397        1.121
g_lane[1].u_lane.g_store[0].u_store  rclk  2.00         2.826         ren_in  0.363        1.025
g_lane[1].u_lane.g_store[0].u_store  wclk  2.00         2.826         wen_in  0.483        1.366
g_lane[1].u_lane.g_store[1].u_store  rclk  2.00         2.826         ren_in  0.396        1.118
g_lane[1].u_lane.g_store[1].u_store  wclk  2.00         2.826         wen_in  0.484        1.367
g_lane[1].u_lane.u_grid              clk   2.00         2.826         ce_in   0.397        1.121
g_lane[2].u_lane.g_store[0].u_store  rclk  2.00         2.826         ren_in  0.354        0.999
g_lane[2].u_lane.g_store[0].u_store  wclk  2.00         2.826         wen_in  0.483        1.364
g_lane[2].u_lane.g_store[1].u_store  rclk  2.00         2.826         ren_in  0.405        1.143
g_lane[2].u_lane.g_store[1].u_store  wclk  2.00         2.826         wen_in  0.484        1.367
g_lane[2].u_lane.u_grid              clk   2.00         2.826         ce_in   0.398        1.125
u_edge_table.g_bank[0].u_bank        clk   2.00         2.826         ce_in   0.005        0.014
u_edge_table.g_bank[1].u_bank        clk   2.00         2.826         ce_in   0.005        0.014
u_packer.u_buffer                    clk   2.00         2.826         ce_in   0.032        0.091
===================================  ====  ===========  ============  ======  ===========  ===========

Clock gates: 23316 of 25001 registers (93.3%) are behind one of 1613 gates (1609 inferred by synthesis). Their clocks run in 25.5% of cycles, weighted by register; by quarter of enabled fraction the registers number 15665, 2004, 620 and 5027. The gates of the RTL:

=============================  =====  =========  =========  ========  ==============
gate                           cell   registers  all below  ENA duty  GCLK edges/clk
=============================  =====  =========  =========  ========  ==============
g_lane[0].u_lane.u_gate.u_icg  ICGx3  786        6215       0.868     0.868
g_lane[1].u_lane.u_gate.u_icg  ICGx3  786        6215       0.868     0.868
g_lane[2].u_lane.u_gate.u_icg  ICGx4  786        6215       0.911     0.911
u_packer.u_clock_gate.u_icg    ICGx5  0          1407       0.238     0.238
=============================  =====  =========  =========  ========  ==============

Registers with an ungated clock: 1685, 2.218 mW; gated: 23316, 9.663 mW.

Data nets (driven by sequential and combinational cells) switch 2.928 mW in all, over 77368 drivers. The largest (load from P = C V^2 f / 2 at 0.7 V, edges per clock cycle):

=======  ======  ===============  ===========  ======  =======  ============
net      driver  unit             edges/cycle  fanout  load fF  switching uW
=======  ======  ===============  ===========  ======  =======  ============
net3157  BUFx12  rest, in lane 1  0.258        21      113.3    7.5
net6538  BUFx6f  rest, in lane 0  0.262        11      61.6     4.1
net6511  BUFx6f  rest, in lane 0  0.258        11      61.8     4.1
net3243  BUFx6f  rest, in lane 2  0.258        11      61.2     4.1
net6513  BUFx6f  rest, in lane 0  0.250        11      62.0     4.0
net6508  BUFx6f  rest, in lane 1  0.262        11      58.6     3.9
net3257  INVx6   rest, in lane 0  0.260        12      58.8     3.9
net6514  BUFx6f  rest, in lane 0  0.250        11      61.3     3.9
net6512  BUFx5   rest, in lane 0  0.260        11      58.7     3.9
net3246  BUFx5   rest, in lane 2  0.262        11      58.0     3.9
=======  ======  ===============  ===========  ======  =======  ============

Clock nets with the most switching power:

===============  ======  ==========  ===========  ======  =======  ============
net              driver  unit        edges/cycle  fanout  load fF  switching uW
===============  ======  ==========  ===========  ======  =======  ============
macro_clock7184  BUFx12  clock tree  2.000        2       50.3     25.9
macro_clock7186  BUFx12  clock tree  2.000        2       50.2     25.8
macro_clock7196  BUFx12  clock tree  2.000        2       50.2     25.8
macro_clock7202  BUFx12  clock tree  2.000        2       50.2     25.8
macro_clock7220  BUFx12  clock tree  2.000        2       50.2     25.8
macro_clock7224  BUFx12  clock tree  2.000        2       50.1     25.8
===============  ======  ==========  ===========  ======  =======  ============

Clock buffers and inverters by cell (ICGs apart):

=======  =====  ===========  ============  =====
cell     count  internal mW  switching mW  loads
=======  =====  ===========  ============  =====
BUFx12   549    2.607        3.388         5900
BUFx16f  116    0.823        0.859         732
BUFx24   329    0.659        0.403         4494
BUFx4    30     0.065        0.015         30
=======  =====  ===========  ============  =====

Cells of size x2 and up outside the clock network: 27444. Those whose worst setup slack at SS (mode func) exceeds 150 ps:

=====================  =====  ========
kind                   cells  power mW
=====================  =====  ========
buffer                 5123   0.567
logic                  9641   0.447
no timed path in func  1253   0.003
sequential             276    0.183
=====================  =====  ========

Revision B
----------

Power by group (mW), against report.json; internal, switching and leakage sums differ from its figures by 8.8e-07 mW at most.

=============  ========  =========  =======  ==========  =======  =======  ==========
group          internal  switching  leakage  configured  total    report   difference
=============  ========  =========  =======  ==========  =======  =======  ==========
clock          4.431     5.599      0.011                10.041   10.041   +0.0000
sequential     11.180    0.622      0.071                11.874   11.874   +0.0000
combinational  1.536     2.328      0.075                3.938    3.938    +0.0000
SRAM           50.890    0.172      1.547    24.000      76.609   76.609   -0.0000
total          68.037    8.721      1.704    24.000      102.461  102.461  -0.0000
=============  ========  =========  =======  ==========  =======  =======  ==========

Power by unit (mW, SRAMs with their configured 2 mW).

==========  =====  ======  ===========  ===========  ======  =====
unit        cells  SRAM    clock cells  other cells  total   share
==========  =====  ======  ===========  ===========  ======  =====
lane 0      26767  20.582  0.702        4.197        25.481  24.9%
lane 1      25921  20.575  0.682        4.213        25.469  24.9%
lane 2      25611  20.580  0.730        4.255        25.565  25.0%
ingest      1025   0.000   0.027        0.247        0.273   0.3%
dispatch    6979   0.000   0.038        1.722        1.760   1.7%
edge table  1385   9.909   0.010        0.049        9.968   9.7%
packer      4836   4.963   0.120        0.460        5.542   5.4%
clock tree  724    0.000   7.732        0.000        7.732   7.5%
rest        9324   0.000   0.000        0.670        0.670   0.7%
==========  =====  ======  ===========  ===========  ======  =====

SRAM clock pins: 50.861 mW of the SRAMs' 50.890 mW internal power is charged at the clock pins, whatever the enable. Clocked only when enabled, they would draw 18.112 mW.

===================================  ====  ===========  ============  ======  ===========  ===========
SRAM                                 pin   edges/cycle  clock pin mW  enable  enable duty  if gated mW
===================================  ====  ===========  ============  ======  ===========  ===========
g_lane[0].u_lane.g_store[0].u_store  rclk  2.00         2.826         ren_in  0.370        1.045
g_lane[0].u_lane.g_store[0].u_store  wclk  2.00         2.826         wen_in  0.482        1.363
g_lane[0].u_lane.g_store[1].u_store  rclk  2.00         2.826         ren_in  0.388        1.097
g_lane[0].u_lane.g_store[1].u_store  wclk  2.00         2.826         wen_in  0.485        1.370
g_lane[0].u_lane.u_grid              clk   2.00         2.826         ce_in   0.397        1.121
g_lane[1].u_lane.g_store[0].u_store  rclk  2.00         2.826         ren_in  0.363        1.025
g_lane[1].u_lane.g_store[0].u_store  wclk  2.00         2.826         wen_in  0.483        1.366
g_lane[1].u_lane.g_store[1].u_store  rclk  2.00         2.826         ren_in  0.396        1.118
g_lane[1].u_lane.g_store[1].u_store  wclk  2.00         2.826         wen_in  0.484        1.367
g_lane[1].u_lane.u_grid              clk   2.00         2.826         ce_in   0.397        1.121
g_lane[2].u_lane.g_store[0].u_store  rclk  2.00         2.826         ren_in  0.354        0.999
g_lane[2].u_lane.g_store[0].u_store  wclk  2.00         2.826         wen_in  0.483        1.364
g_lane[2].u_lane.g_store[1].u_store  rclk  2.00         2.826         ren_in  0.405        1.143
g_lane[2].u_lane.g_store[1].u_store  wclk  2.00         2.826         wen_in  0.484        1.367
g_lane[2].u_lane.u_grid              clk   2.00         2.826         ce_in   0.398        1.125
u_edge_table.g_bank[0].u_bank        clk   2.00         2.826         ce_in   0.005        0.014
u_edge_table.g_bank[1].u_bank        clk   2.00         2.826         ce_in   0.005        0.014
u_packer.u_buffer                    clk   2.00         2.826         ce_in   0.032        0.091
===================================  ====  ===========  ============  ======  ===========  ===========

Clock gates: 23316 of 25001 registers (93.3%) are behind one of 1613 gates (1609 inferred by synthesis). Their clocks run in 25.5% of cycles, weighted by register; by quarter of enabled fraction the registers number 15665, 2004, 620 and 5027. The gates of the RTL:

=============================  =====  =========  =========  ========  ==============
gate                           cell   registers  all below  ENA duty  GCLK edges/clk
=============================  =====  =========  =========  ========  ==============
g_lane[0].u_lane.u_gate.u_icg  ICGx3  786        6215       0.868     0.868
g_lane[1].u_lane.u_gate.u_icg  ICGx3  786        6215       0.868     0.868
g_lane[2].u_lane.u_gate.u_icg  ICGx2  786        6215       0.911     0.911
u_packer.u_clock_gate.u_icg    ICGx4  0          1407       0.238     0.238
=============================  =====  =========  =========  ========  ==============

Registers with an ungated clock: 1685, 2.218 mW; gated: 23316, 9.655 mW.

Data nets (driven by sequential and combinational cells) switch 2.950 mW in all, over 77819 drivers. The largest (load from P = C V^2 f / 2 at 0.7 V, edges per clock cycle):

========  ======  ===============  ===========  ======  =======  ============
net       driver  unit             edges/cycle  fanout  load fF  switching uW
========  ======  ===============  ===========  ======  =======  ============
net6510   BUFx10  rest, in lane 0  0.258        19      102.8    6.8
net6526   BUFx6f  rest, in lane 1  0.260        11      65.3     4.4
net6512   BUFx6f  rest, in lane 0  0.260        11      63.4     4.3
net7024   BUFx6f  rest, in lane 1  0.250        11      63.2     4.1
net3246   BUFx6f  rest, in lane 2  0.262        11      59.4     4.0
net3244   BUFx6f  rest, in lane 2  0.260        11      59.2     4.0
net6508   BUFx5   rest, in lane 1  0.262        11      58.2     3.9
net3243   BUFx6f  rest, in lane 2  0.258        11      58.6     3.9
net12355  BUFx6f  rest, in lane 1  0.258        11      57.9     3.8
_051695_  INVx5   lane 1           0.260        12      57.2     3.8
========  ======  ===============  ===========  ======  =======  ============

Clock nets with the most switching power:

================  ======  ==========  ===========  ======  =======  ============
net               driver  unit        edges/cycle  fanout  load fF  switching uW
================  ======  ==========  ===========  ======  =======  ============
macro_clock14030  BUFx12  clock tree  2.000        2       50.3     25.9
macro_clock14032  BUFx12  clock tree  2.000        2       50.2     25.9
macro_clock14044  BUFx12  clock tree  2.000        2       50.2     25.8
macro_clock14060  BUFx12  clock tree  2.000        2       50.2     25.8
macro_clock14058  BUFx12  clock tree  2.000        2       50.2     25.8
macro_clock14046  BUFx12  clock tree  2.000        2       50.1     25.8
================  ======  ==========  ===========  ======  =======  ============

Clock buffers and inverters by cell (ICGs apart):

=======  =====  ===========  ============  =====
cell     count  internal mW  switching mW  loads
=======  =====  ===========  ============  =====
BUFx12   442    2.116        3.042         5562
BUFx16f  112    0.788        1.032         824
BUFx24   151    0.416        0.281         1932
BUFx4    19     0.041        0.011         19
=======  =====  ===========  ============  =====

Cells of size x2 and up outside the clock network: 27812. Those whose worst setup slack at SS (mode func) exceeds 150 ps:

=====================  =====  ========
kind                   cells  power mW
=====================  =====  ========
buffer                 5259   0.557
logic                  9187   0.420
no timed path in func  1253   0.003
sequential             273    0.151
=====================  =====  ========
