.. ==========================================================================
.. tile-link-fences.rst : link stores fenced beside their pins
.. ==========================================================================

==============================================
Tile link stores fenced beside their pins
==============================================

1. Cause
========

The routed tile of run tile-restitch missed setup on link paths alone:
-64.0 ps from ``link_ne_rx_valid`` to the receive FIFO's full flag,
-51.6 ps from ``link_w_tx_stop`` through the transmit register's hold
select and -43.6 ps at the output ``link_e_tx_data[9]``. Read on its final
database, the transmit registers of every direction sat at x = 96 to 131
um, beside the PE's send logic, so those of w, sw and nw were about 100 um
from their pins at x = 0, and the receive entries of sw and ne lay 45 um
and 35 um from theirs. The pin of ``link_w_tx_stop`` carried 24.7 fF of
wire before its input buffer.

2. Changes
==========

- RTL (commit 21dd7f6): the receive FIFO forms its next count and full
  flag for both values of ``push`` and selects with ``push`` last, and the
  transmit register selects between its held word and the next word with
  ``tx_stop`` last. Synthesis maps the transmit select to the same
  OA211 and AOI211 pair as before.
- Trial (not kept): each link's receive entries, transmit path and port
  buffers fenced at 0.50 density beside the link's pins for global
  placement, in a box as long as the pin group and as deep as the cells
  need (about 15 x 18 um).

3. Result
=========

The trial ran from synthesis to global route in its own build folder
(8 threads from the tree on). A first version that also fenced each
receive FIFO's count and full flag missed by 220 ps at global placement
on the pop from the PE's issue logic (``u_issue.pe_uop[59]`` to
``u_router.u_rx_ne.full``), so the count and full flag were left free.

=================== ================== ==================
Stage               tile-restitch      link fences
=================== ================== ==================
Global placement    -99.1 ps           -130.7 ps
Clock tree          -74.9 ps           -113.3 ps
Global route        -93.8 ps           -136.3 ps
Hold buffers, tree  64                 263
Cells, global route 67,795             69,322
=================== ================== ==================

At global route the worst paths ran from ``link_e_tx_stop`` and
``link_se_tx_stop`` to the transmit queue's full flag and the transmit
register. With the fence, ``link_se_tx_stop`` passes three hold buffers
and two BUFx2 fanout buffers before the select (about 100 ps of hold
padding), and the gated transmit register is clocked 48.5 ps ahead of the
mean register arrival. The fence moved the wire delay off the path but the
tree and the hold repair took more than that back, so the trial was
dropped and the tile flow is unchanged. No detailed route was run.

4. Next
=======

Both hold padding and the early gated clock come from the tree: the hold
fixer pads the shared stem for the latest-clocked endpoint of each link
input, and the transmit register's own gate puts it ahead of the mean. The
revised PE (transmit paths of one word on e, w and the diagonals, pops
from a register) removes most of the logic behind ``tx_stop``, and the
link stores should be fenced again on it, with the endpoints of each link
input on one clock leaf.
