.. ==========================================================================
.. tile-corner-pins.rst : tile rebuilt with its diagonal pins at the corners
.. ==========================================================================

==============================================
Tile with diagonal link pins at the edge corners
==============================================

1. Change
=========

The first routed top was crowded where the middle channel crosses the
vertical channels (runs/array-first-route.rst, section 1): each tile's
diagonal link pins sat 21.6 um in from its corners on the north and south
edges, so two diagonal links (68 wires each) ran about 70 um along the
middle channel beside the micro-op and lane buses, on horizontal tracks.

Commit cdd4b7c moves the four diagonal groups to the corners of the east
and west edges, 2.16 um from the corner (``corner_pin_offset``), on M4 like
the east and west links. A diagonal link now leaves one tile into a
vertical channel and enters its neighbour from the same channel, so it
crosses the middle channel once, on vertical tracks. The south-west group
needs the west edge's lowest 15.2 um, so the line store moves up from the
core's corner to 17.28 um, still against the west edge and in its lower
half, with the group, the halo and a row between them. The top-level
interface pins on the west edge end below the north-west group. The
floorplan check (``make check-floorplan``) now accepts the corner of
either edge that faces the neighbour and passed on this tile: every
transmit group faces its receive group at one fixed shift.

2. Run
======

The whole tile chain (``make tile-gds tile-abstract``) ran on commit
cdd4b7c from synthesis, with placement at four threads and the stages from
the clock tree on at ten (``flow_threads``). It took 65 minutes to the
three timing views: clock tree 18 min, global route 9 min, one detailed
routing iteration 15 min 24 s (peak 21.7 GB). Figures are from the flow's
stage reports (slow corner for setup, fast for hold, scan enable free) and
estimates, since the SRAM has a typical view only.

=================== ============ ============ ============== ==========
Stage               WNS (ps)     TNS (ps)     Hold, FF (ps)  Cells
=================== ============ ============ ============== ==========
Placed              -21.4        -1,690       -105.8         62,036
Clock tree          -151.6       -24,278      -50.7          74,185
Global route        -136.2       -29,576      -58.4          74,581
Final (extracted)   -121.4       -15,544      -55.7          74,581
=================== ============ ============ ============== ==========

Global routing left no overflow. Detailed routing stopped after its first
iteration (``droute_end_iter 0``) with 19,191 violations, against 19,262 in
run tile-route-iter0; as there, most are end-of-line keep-outs on M2 at
61.7% utilization without the SRAM (63.2% with it).

3. Sign-off
===========

``signoff run signoff/vpa_tile.toml -j 6 --record`` (both modes, every
check) took 32 minutes: 22 checks passed; routing, drc, lvs and slack are
open (pending rows); ir failed only on its stale pending row, which was
then removed. A ``--only ir`` run after it passed both items.

- ir: VDD 0.49841% (3.14 mV) and VSS 0.45762% at the line store, against
  0.5%; the SRAM's power rests on its typical-only view, so both are
  estimates. In run tile-route-iter0 VDD read 0.50048%.
- slack: setup -128.7 ps at SS in ``func`` (link_e_rx_valid to a
  receive-FIFO clock gate's enable; 674 of 19,966 endpoints), output setup
  -35.9 ps at scan_out[1], hold -50.9 ps at FF at scan_in[2].
- lvs: 845 shorts traced in the GDS; routing: 28 of 32 rule items fail;
  drc: 11 rule items fail on 40 of 196 windows. All three follow from the
  unfinished detailed route.

The own checks on the final database: scan shift 9,837 of 9,837 flops in
four chains; SLVT 14.1% of cells; IR map at the virus load (estimate) VDD
0.709% at the line store, with the bounce at 0.652% beside the east link's
receive FIFO (doc/img/vpa_tile_ir.png).
