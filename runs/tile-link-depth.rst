.. ==========================================================================
.. tile-link-depth.rst : tile cell count against LINK_DEPTH
.. ==========================================================================

=======================================
Tile cell count against ``LINK_DEPTH``
=======================================

1. Run
======

The tile was synthesized three times with the flow's own settings
(``make tile-link-depths``), once for each ``LINK_DEPTH`` of 2, 4 and 8,
set on the tile's top by ``chparam``. The RTL was the working tree of the
first synthesis, not yet committed. The planned size of the tile is 26,000
cells (Gondar-VPA requirements, size estimates).

2. Results
==========

The following table gives the cell count and flops from the synthesis
report of each run, before scan insertion.

=========== ======== ====== ============= =====================
LINK_DEPTH  Cells    Flops  Area (um2)    Against 26,000 cells
=========== ======== ====== ============= =====================
2           64,258   9,403  8,679.6       2.47 times
4           65,930   9,923  8,954.9       2.54 times
8           69,090   10,955 9,484.1       2.66 times
=========== ======== ====== ============= =====================

Each FIFO entry costs about 260 flops over the eight links, so the depth
moves the tile by only 7% across its whole range. A depth of 2 comes
nearest to 26,000 cells, but no depth brings the tile near the plan. The
flops outside the link FIFOs (about 8,900 at depth 2) set the size.

3. Revised PE
==============

The count was taken again on the revised PE (tile RTL of commit 4c0e732,
``make tile-link-depths`` run on commit 17476e3), with the same settings.

=========== ======== ====== ============= =====================
LINK_DEPTH  Cells    Flops  Area (um2)    Against 26,000 cells
=========== ======== ====== ============= =====================
2           76,203   10,085 10,333.2      2.93 times
4           77,872   10,605 10,569.7      3.00 times
8           81,607   11,637 11,111.3      3.14 times
=========== ======== ====== ============= =====================

An entry still costs about 260 flops over the eight links. Depth 2
stays the nearest to the plan and stays the RTL default. Its 76,203
cells lie under the ceiling of 1.5 times 52,000 (78,000); depths 4 and
8 fill the rest of that margin or pass it.

4. Notes
========

The choice of depth stays with the RTL default. At every depth the
synthesized netlist stays under the tile limits' ceiling, which allows 1.5
times 52,000 cells. The planned size, and with it the planned outline of
about 90 um, is missed: the tile comes out at 136 um.
