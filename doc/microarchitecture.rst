Parowan-DME unit interfaces
===========================

This document gives the signals between the units of ``parowan_dme`` and the
cycle rules that each side relies on. Types and field layouts are in
``rtl/dme_pkg.sv``. Every unit has ``clk`` and an active-high synchronous
``rst`` from the top's reset pipeline. A cycle is named by the rising edge that
ends it, and "registered" means driven straight from a flop.

Ingest to dispatch
------------------

A valid/ready stream of records in stream order. A transfer happens in a cycle
with ``in_valid`` and ``in_ready`` both high.

==============  =====  ==============================================================
signal          width  meaning
==============  =====  ==============================================================
``in_valid``    1      a record is offered
``in_ready``    1      the dispatch takes it
``in_kind``     2      ``REC_HEADER``, ``REC_PAYLOAD`` or ``REC_SKIP``
``in_last``     1      last record of the triangle (its last payload beat, or a skip)
``in_data``     128    the south beat (header or payload)
``in_bound``    24     configuration snapshot, with ``REC_HEADER``
``in_enable``   2      configuration snapshot (bit 0 D, bit 1 W), with ``REC_HEADER``
``in_code``     3      error code, with ``REC_SKIP``
==============  =====  ==============================================================

A triangle that passes its checks is one ``REC_HEADER`` followed by exactly its
payload beats as ``REC_PAYLOAD`` (every level has at least two). A packet that
fails, triangle or unknown type, is one ``REC_SKIP`` carrying its header beat,
after the ingest has dropped its payload. Configuration packets do not reach
the dispatch.

Broadcast bus to the lanes
--------------------------

All bus signals are registered in the dispatch and reach every lane.

===============  ======  ===========================================================
signal           width   meaning
===============  ======  ===========================================================
``bus_valid``    1       a beat is on the bus
``bus_lane``     3       the lane it is for
``bus_first``    1       the beat is the triangle's descriptor (``bus_desc``)
``bus_last``     1       the beat is the triangle's last payload beat
``bus_desc``     struct  ``lane_desc_t``, meaningful with ``bus_first``
``bus_data``     128     payload beat, meaningful without ``bus_first``
``lane_free``    LANES   registered in each lane: it can take a descriptor now
``lane_ready``   LANES   registered in each lane: it takes a payload beat now
``lane_idle``    LANES   registered in each lane: it holds no triangle
``lane_quiet``   LANES   registered in each lane: its triangle is in the passes of
                         its last level
===============  ======  ===========================================================

The dispatch sends a descriptor only to a lane whose ``lane_free`` is high, and
that lane takes it in the cycle in which it is on the bus, whatever
``lane_ready`` says. A payload beat transfers in a cycle with ``bus_valid`` and
``lane_ready[bus_lane]`` high. ``lane_free`` must fall in the cycle after a lane
takes a descriptor. The dispatch picks the lowest-numbered free lane that is
idle, or else the lowest-numbered free lane that is quiet, or else the
lowest-numbered free lane, and sends one triangle at a time.

Counts and events
-----------------

The edge table broadcasts registered events, at most one of each a cycle:

=================  =====  ======================================================
signal             width  meaning
=================  =====  ======================================================
``evt_wr_valid``   1      a store to ``evt_wr_slot`` has been written
``evt_ld_valid``   1      a load from ``evt_ld_slot`` is done
=================  =====  ======================================================

For every slot the dispatch keeps the full bit, ``unwritten`` (stores
dispatched, not yet written) and ``pending`` (loads dispatched, not yet done),
four bits each, and updates them in every cycle from the events and from the
triangle it dispatches. In a descriptor, an edge's fields are:

- load: ``locked`` is the full bit as found, and if it is set
  ``wait_stores`` is ``unwritten`` of that slot;
- store: ``wait_stores`` is ``unwritten`` and ``wait_loads`` is ``pending`` of
  that slot, after the triangle's own loads have been counted (loads come
  before stores, each in edge order).

The counts in a descriptor include every event up to the cycle before the
descriptor is on the bus. The lane subtracts the matching events of the cycle
in which it takes the descriptor and of every later cycle. A load may issue
its read once its ``wait_stores`` is zero. A store may be written once both of
its counts are zero. A triangle's load and store waits are independent.

Lanes to edge table
-------------------

=================  ========  =======================================================
signal             width     meaning
=================  ========  =======================================================
``et_req``         1         a lane asks for one slot operation (held until granted)
``et_req_wr``      1         1 for a store, 0 for a load
``et_req_slot``    7         the slot
``et_gnt``         1         registered one-cycle grant
``et_wdata``       128       store data from the lane, one word a cycle
``et_rvalid``      1         registered return bus: a load's word is on it
``et_rlane``       3         the lane it is for
``et_rword``       2         the word, 0 to 2
``et_rdata``       128       the data
=================  ========  =======================================================

A lane drops ``et_req`` in the cycle after its grant. After a store's grant in
cycle ``g``, the lane drives words 0, 1 and 2 of the slot on ``et_wdata`` in
cycles ``g + 1``, ``g + 2`` and ``g + 3`` from its own flops. After a load's
grant in cycle ``g``, the words come back on the return bus in order, word 0 no
earlier than ``g + 2``, in three consecutive cycles. The write event follows the
last SRAM write, and the load event comes with or after the return of word 2.
Slot ``n`` is bank ``n mod 2``, words ``3 (n / 2) + k``. Word ``k`` of a slot
holds bits ``128k + 127`` to ``128k`` of the 384-bit slot image: value ``m`` in
bits ``11m + 10`` to ``11m`` and the level in bits 365 to 363.

Lanes to packer
---------------

=================  ========  ===============================================================
signal             width     meaning
=================  ========  ===============================================================
``pk_req``         1         the format decision is made and every stored slot is free
                             to be written; held until granted
``pk_hdr``         struct    ``block_hdr_t``, stable while ``pk_req`` is high
``pk_gnt``         1         registered one-cycle grant
``pk_valid``       1         a chunk of the bit stream is offered
``pk_data``        64        the chunk, first bit in bit 0
``pk_bits``        7         chunk length, 1 to 64
``pk_last``        1         the chunk ends the block's bit stream
``pk_ready``       1         the packer takes the granted lane's chunk this cycle
=================  ========  ===============================================================

The packer grants a lane, or a pending error request, only when the output
buffer has room for the whole block (header word and data words). A chunk
transfers in a cycle with the granted lane's ``pk_valid`` and ``pk_ready``
high. Bits after the last chunk are zero up to the block's data words. The
packer writes the header word first. It never interleaves two blocks.

Dispatch to packer
------------------

``err_valid``, ``err_ready`` and ``err_req`` (``error_req_t``) form a
valid/ready stream of error requests, one for each skip record.

Memories
--------

=====================  =============================================================
wrapper                ports
=====================  =============================================================
dme_sram_grid          ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``
dme_sram_candidate     ``read_en``, ``read_addr[6:0]``, ``read_data[63:0]``,
                       ``write_en``, ``write_addr[6:0]``, ``write_data[63:0]``,
                       ``write_mask[63:0]`` (1 writes the bit)
dme_sram_edge          ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``, ``rdata[127:0]``
dme_sram_output        ``ce``, ``we``, ``addr[5:0]``, ``wdata[255:0]``, ``rdata[255:0]``
dme_clock_gate         ``clk``, ``enable``, ``test_mode``, ``gclk``
=====================  =============================================================

Every SRAM wrapper also has ``clk`` and ``test_mode``, which holds the chip
enables off. The wrapper gates the macro's clock with the port's enable
(``ce``, ``read_en`` or ``write_en``), so the macro sees a clock edge only at
the end of a cycle in which that port is enabled, and on every cycle in test
mode. Read data appears in the cycle after the read and holds until the
next read. A single-port SRAM's read data is unknown after a write. A
candidate store read of a word that is written in the same cycle returns the
old word. Read data must be registered before any logic that is not local to
the macro, because the macros' clock-to-output is 218 ps before derating.
