Worst paths of release 1.1's revision A at 0.869 ns
====================================================

Before any change for the 1.15 GHz grade, release 1.1's revision A
layout (the routed database of run 038, commit 43ed3a3) was timed under the
grade's constraints: 869 ps, south 565 ps, north 393 ps and west 434 ps. The runs
were ``make worst-paths`` and ``make path-classes`` with ``SPEED_GRADE=1150``
and ``ROUTED_DIR`` at that layout, one session a mode and corner, on the final
parasitics, in the layout tool's timer.

=========================  ==========  ==========
check                      mode func   mode shift
=========================  ==========  ==========
setup at SS                -62.9 ps    +3,235 ps
ends failing setup at SS   2,321       0
setup at FF                +140.9 ps   +3,337 ps
hold at FF                 +9.1 ps     +9.1 ps
=========================  ==========  ==========

Hold and mode shift do not depend on the shorter period, so only setup in
mode func needs work. The ports and the SRAMs are not the problem either.

Worst path of each class
------------------------

Setup in mode func at SS. Data is the path from the launching clock pin to
the end; the cell share includes each cell's drive of its wire, and the wire
share is the delay along the wires alone. The RTL lines are those that assign
the end register, by ``scripts/worst_paths.py --map``.

=======================  ==================================================  =======  ============  =====  ======
class                    worst end (RTL line)                                slack    data, cell /  cells  ends
                                                                             (ps)     wire (ps)            failing
=======================  ==================================================  =======  ============  =====  ======
south capture            ``u_ingest.capture_data`` (dme_ingest.sv:40)        +39.3    169.1 / 1.5   7      0
rst_n into u_ingest      ``u_ingest.ready_q`` (dme_ingest.sv:97)             +94.5    229.9 / 12.6  8      0
rst_n, any end           ``u_packer.prefetch_count_q`` (dme_packer.sv:527)   +13.4    306.3 / 22.8  10     0
s_ready                  ``s_ready`` from dme_ingest.sv:97                   +64.9    91.0 / 3.2    2      0
north outputs            ``n_valid`` from dme_packer.sv:516                  +235.3   62.2 / 5.6    2      0
n_ready                  ``u_packer.prefetch_count_q`` (dme_packer.sv:527)   +156.4   211.8 / 15.1  6      0
pass FIFO count          ``u_pass.fifo_count`` (dme_lane_pass.sv:351)        -53.0    757.3 / 7.0   24     9
grid write data          ``grid_wdata`` (dme_lane.sv:843)                    -62.9    783.1 / 18.5  29     157
fill requantizer         ``u_fill.g_commit[1].u_requant.high_q``             -54.4    763.3 / 4.2   25     178
                         (dme_lane_requant.sv:42)
drain requantizer        ``u_drain.g_lane[4].u_requant.low_q``               -59.2    781.8 / 9.4   21     291
                         (dme_lane_requant.sv:43)
edge table into lanes    ``wait_stores`` (dme_lane.sv:112)                   +127.1   591.7 / 10.4  13     0
quantize stage           ``u_quantizer.difference`` (dme_quantizer.sv:66)    -53.0    770.3 / 2.2   25     100
packer                   ``u_packer.n_data`` (dme_packer.sv:533)             +46.6    606.5 / 56.9  11     0
clock-gate enables       ``clockgate$_969/ENA``, the gate of lane 1's        -43.7    697.4 / 12.1  24     44
                         ``grid_wdata[26:39]`` (dme_lane.sv:813)
SRAM inputs              store ``wdata_in`` (dme_sram_candidate.sv:42)       +9.5     597.8 / 29.1  14     0
SRAM outputs             store ``rdata_out`` into ``u_edges.stage_value``    +332.9   214.4 / 24.5  3      0
                         (dme_lane_edges.sv:133)
=======================  ==================================================  =======  ============  =====  ======

Of the worst 30 endpoints, 15 are ``grid_wdata``, 6 the drain requantizer's
``low_q``, 3 the fill requantizer's ``high_q``, 2 ``fifo_count`` and one each
``u_pass.total``, a quantizer's ``difference``, ``u_drain.pk_data`` and
``grid_address``, all in lanes 1 and 2. The 2,321 failing ends by register,
the largest groups: the winner select's ``u_pass.winners`` 360 (worst -43.4
ps), the pass sums ``sum_b`` and ``sum_a`` 186 and 179 (-26.7), ``grid_wdata``
157, the drain requantizer 291, ``select_sum`` 103 (-37.6), ``u_drain.pk_data``
87 (-54.0), the fill requantizer 178 and the dispatch scoreboard 119 (-21.1).
Every one lies in a lane or the scoreboard.

What closes each class
----------------------

Every failing path is made of cells: 20 to 30 of them and at most 19 ps of
wire. The wire share is 1 to 3% of the data time on the failing classes, so
placement and buffering have little to give. The capture clock also runs 45
to 55 ps before the launch (273 against 318 ps, of which 23 ps come back as
common path), since the launch registers sit behind the lane clock gate and
the ends on shorter leaves.

* Lane classes (pass FIFO count, grid write data, both requantizers, quantize
  stage, winner select, pass sums) miss by 26 to 63 ps on 760 to 800 ps of
  cells. In the kit's SS tables an SLVT cell takes 0.80 to 0.85 of its LVT
  twin's delay (NAND2xp33, NOR2xp33, INVx2, AOI22xp5, XOR2xp5 and BUFx2 read
  at three table points), so SLVT on the cells of these cones gives 100 ps or
  more, and sizing in either flavour gives some more. The RTL could also end them: a registered
  ``c_spread`` at each level start for the FIFO count (run 023's note), loading
  ``grid_wdata`` on the write requests alone, or a gap cycle before lattice
  row 1 for the requantizer bypass. Each of those changes the cycle behaviour
  or the code, which this grade may not.
* Clock-gate enables miss by 43.7 ps, and the gate is clocked 39 ps before
  the registers it feeds. The enable is the grid write grant, the same cone as
  ``grid_wdata``, so SLVT closes both.
* South capture, reset, north ports, packer, edge table and SRAM pins meet the
  period as they are. The south capture keeps 39 ps: its 169 ps is the input
  buffer and the hold buffers that the zero minimum input delay needs, next to
  the pin. SLVT there would cost hold margin and gains nothing needed.

Nothing in this report asks for the RTL. Run 042 lays out the grade with SLVT
swaps on the failing paths, and its final layout meets every class. Its
worst class is the south capture at +19.0 ps by the layout tool's timer
(``make SPEED_GRADE=1150 path-classes`` on release 1.2's layout of the
grade, run again in release 1.3), the figure of the design review's grade
cases. The +28.4 ps first written here was not read from that layout and is
withdrawn.
