Parowan-DME interface
=====================

Parowan-DME takes base triangles on a 128-bit south stream and returns one
encoded block for each on a 128-bit north stream. Both streams use valid and
ready: a beat transfers at a rising edge of ``clk`` at which valid and ready
are both high and ``rst_n`` is high. ``s_ready`` does not wait for
``s_valid``. A sender may drop ``s_valid`` or change ``s_data`` before its
beat transfers. Outside reset, an offered north beat stays on ``n_data`` with
``n_valid`` high until it transfers. This document gives every port, packet,
header field, error block and configuration register, and what happens where
requests meet on one resource. The function behind the fields is in the
specification.

Ports
-----

==================  =====  ====  =====================================================
port                width  dir   use
==================  =====  ====  =====================================================
``clk``             1      in    the only clock, 952 ps in mode func, 10 ns in shift
``rst_n``           1      in    synchronous reset, active low
``test_mode``       1      in    1 in test: opens the clock gates, holds SRAMs off
``scan_en``         1      in    scan shift enable
``scan_in``         16     in    scan chain inputs
``scan_out``        16     out   scan chain outputs (low until the chains are stitched)
``s_data``          128    in    south beat
``s_valid``         1      in    south beat offered
``s_ready``         1      out   south beat taken
``n_data``          128    out   north beat
``n_valid``         1      out   north beat offered
``n_ready``         1      in    north beat taken
==================  =====  ====  =====================================================

South pins lie on the south edge, north pins on the north edge, and ``clk``,
``rst_n``, ``test_mode`` and ``scan_*`` on the southern 90% of the west edge.

==============  ==================================  ===================
interface       func budget (from mean clock)       shift budget
==============  ==================================  ===================
``s_*``         620 ps input, 620 ps output         65% of the period
``n_*``         430 ps input, 430 ps output         45%
``rst_n``,      475 ps input (output for            50%
``test_mode``,  ``scan_out``)
``scan_*``
==============  ==================================  ===================

Inputs are driven by a BUFx4 (``clk`` by a BUFx8) and outputs see 4 fF.

South packets
-------------

Every packet starts with a header beat. Fields common to all packets:

=========  ======  =========================================================
bits       field   meaning
=========  ======  =========================================================
3:0        type    1 triangle, 2 configuration, others unknown
11:4       beats   payload beats that follow the header (0 to 255)
35:12      tag     24-bit tag, returned in the packet's block
=========  ======  =========================================================

Triangle header (type 1):

=========  ==========  ======================================================
bits       field       meaning
=========  ==========  ======================================================
38:36      level       subdivision level, 0 to 5 (6 and 7 are refused)
48:39      edge 0      edge descriptor, A to B
58:49      edge 1      edge descriptor, B to C
68:59      edge 2      edge descriptor, C to A
127:69     reserved    ignored
=========  ==========  ======================================================

Each edge descriptor has the operation in its bits 1:0 (0 none, 1 store,
2 load, 3 refused), the slot in bits 8:2 and the reverse bit in bit 9.

Configuration header (type 2):

=========  ==========  ======================================================
bits       field       meaning
=========  ==========  ======================================================
59:36      bound       error bound for format D (unsigned)
60         enable D    format D may be sent
61         enable W    format W may be sent
127:62     reserved    ignored
=========  ==========  ======================================================

A triangle's payload length is fixed by its level:

==========================  ====  ====  ====  ====  ====  ====
level                       0     1     2     3     4     5
==========================  ====  ====  ====  ====  ====  ====
payload beats               2     2     2     6     17    58
grid words                  3     3     4     11    34    115
==========================  ====  ====  ====  ====  ====  ====

Payload beat ``b`` carries grid word ``2b`` in bits 54:0 and word ``2b + 1``
in bits 109:55, and bits 127:110 are ignored. A word carries five 11-bit
values, value ``v`` in bits ``11v + 10`` to ``11v``. The order of the words
and values is given in the specification, section Triangle payload.

Configuration registers
-----------------------

The configuration is written only by configuration packets.

==========  =====  ===========  ===============================================
register    width  reset value  meaning
==========  =====  ===========  ===============================================
bound       24     0            format D is kept only if its total error is at
                                most this value
enable      2      3            bit 0 enables D, bit 1 enables W
==========  =====  ===========  ===============================================

North blocks
------------

A block is a header word and its data words, each 256 bits, and each word
leaves as two beats, bits 127:0 first. Encoded block header:

=========  ============  ===================================================
bits       field         meaning
=========  ============  ===================================================
3:0        kind          1
7:4        words         data words that follow (1 to 8)
31:8       tag           the triangle's tag
34:32      level         the triangle's level
35         format        0 D, 1 W
36         met bound     the kept format's total error is at most the bound
37         exact         every loaded edge of the kept format is exact
39:38      edge 0        edge status
41:40      edge 1        edge status
43:42      edge 2        edge status
47:44      reserved      0
68:48      total D       total error of format D
89:69      total W       total error of format W
255:90     reserved      0
=========  ============  ===================================================

Edge status is 0 for no operation, 1 for a stored edge, 2 for a loaded
(locked) edge, and 3 for a load that found no store ahead of it, a dropped
store, or a stored edge of another level. An edge with status 3 is encoded
from the triangle's own targets.

Error block header (no data words):

=========  ============  ===================================================
bits       field         meaning
=========  ============  ===================================================
3:0        kind          2
7:4        words         0
31:8       tag           the packet's tag
34:32      code          error code (table below)
39:36      type          the packet's type field as received
42:40      level         the packet's level field as received
255:43     reserved      0
=========  ============  ===================================================

======  ==========  ============================================================
code    name        cause
======  ==========  ============================================================
1       type        the packet type is neither 1 nor 2
2       level       a triangle level of 6 or 7
3       length      a beat count other than the level's payload length
4       edges       an edge operation of 3, or two edges that store or load the
                    same slot
5       no format   the configuration in force enables neither format
======  ==========  ============================================================

The checks are made in code order, and the first that fails gives the code.
A refused packet is skipped by its beat count, so the next header is found
whatever the payload held.

Where requests meet
-------------------

============================================  ===================================================
case                                          outcome
============================================  ===================================================
order of blocks on the north port             free; blocks leave in completion order, each
                                              tagged, and never interleave
a configuration packet while earlier          the earlier triangles keep the configuration in
triangles are in the lanes                    force when their headers passed; the later ones
                                              take the new one
an edge slot stored, then loaded              the load takes the value of the last store to
                                              that slot ahead of it in the stream, whenever
                                              the store is written; the loading lane waits
an edge slot reused                           a store waits for every earlier store to the slot
                                              and every load ahead of it to be done, so each
                                              load sees the value meant for it
one stored edge loaded by several lanes       only the first load after a store is matched;
                                              later loads of the slot before the next store are
                                              unmatched (status 3)
a load with no store ahead of it, or after    the load does not wait; the edge is encoded
a store that was dropped                      unlocked and marked status 3
a store whose triangle is refused             the slot is marked empty, so the next load of it
                                              is unmatched; a refused triangle's loads have no
                                              effect
a loaded edge of another level                the edge is encoded unlocked and marked status 3;
                                              the load still counts as done
two loaded edges that share a corner          the lower-numbered edge gives the anchor; if the
                                              other disagrees, exact is 0
north back-pressure with a full output        the packer stops granting, drains stop, lanes
buffer                                        fill, and ``s_ready`` falls; nothing is lost
several lanes ready to drain                  the packer grants them in rotating order
several lanes asking for the edge table       the table grants them in rotating order
``s_valid`` during reset                      not taken; ``s_ready`` rises once the block is
                                              out of reset
============================================  ===================================================

Reset
-----

``rst_n`` must be low at four consecutive rising edges at least. No beat
transfers on either port at an edge at which ``rst_n`` is low. ``s_ready`` and
``n_valid`` are low from the edge after ``rst_n`` is first sampled low until
the block has left reset. A beat can first transfer at the fourth edge after
the first edge that samples ``rst_n`` high, and ``s_ready`` is high for that
edge. Blocks and triangles in flight are lost, the edge slots are emptied and
the configuration returns to its reset values.
