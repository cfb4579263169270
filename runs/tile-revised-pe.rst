.. ==========================================================================
.. tile-revised-pe.rst : first hardening of the revised PE's tile
.. ==========================================================================

==============================================
First hardening of the revised PE's tile
==============================================

1. Run
======

The tile of commit c0f70b2 (revised PE) was built from synthesis by the
Makefile's recipes, the tree stage at four threads in a folder of its own
and every other stage at the Makefile's thread counts. Figures are the
flow's own stage lines (its ``flow`` view, slow corner for setup, fast for
hold, ideal clocks before the tree). The SRAM has a typical-only view, so
all timing figures are estimates.

=================== ============ ============= ============ =========
Stage               WNS (ps)     TNS (ns)      Hold (ps)    Cells
=================== ============ ============= ============ =========
Synthesis           \            \             \            73,944
Global placement    -217.9       -303.0        -97.0        79,705
Placement repair    -109.6       -108.0        -97.0        79,887
Clock tree          -150.0       -95.3         -5.2         85,571
Global route        -177.2       -137.9        +1.9         85,593
=================== ============ ============= ============ =========

The outline follows the synthesized area at the specification's 54%: the
die is 142.56 um square (131.76 um for the first PE), at 54.4%.

2. What failed on the way
=========================

- The tree stage stopped with signal 11 in ``repair_design``
  (``dbNetwork::net`` from ``findFlatDbNet``) right after the scan restitch
  destroyed the 38 buffers that only fed scan inputs. Destroying them with
  ``delete_instance`` stopped it the same way. Leaving them in place, the
  stage passed, so they are now removed when the global-route stage opens
  the database, before its timing graph is built.
- The tree stage's setup repair took about 35 minutes on 2,426 violating
  endpoints and inserted 851 hold buffers in ``func`` where the first PE's
  tile needed 3, with 2,393 cells swapped to a faster threshold voltage.
- Detailed routing went from 24,760 violations to 3,798 in its first
  iteration, and the machine's OOM killer stopped it in the second at
  28.3 GB, while other builds and simulations ran beside it. It was
  started again on the same global route and stopped in its first
  iteration to leave the machine to the integration checks, because the
  RTL had meanwhile changed (section 3) and the tile must be built again
  from synthesis. No detailed route, abstract or sign-off run exists for
  the revised tile.

3. Where the time goes
======================

At placement, endpoints below -30 ps grouped by start and end register:

============================================================ ===== =========
Start to end                                                 Ends  Worst ps
============================================================ ===== =========
``u_router.flight_count`` to window lanes, SRAM, window regs 843   -95.9
``alu_0_control_s2`` to the multiplier factors               71    -109.5
``alu_3_control_s5`` to ``alu_3_s6`` (and ALU 1, 2 alike)     71    -100.6
``s1_valid``, ``s1_from_loop`` to the window registers       51    -105.3
``control_s6`` to the register file and pack element         80    -103.0
window taps and ``pe_uop`` to the S2 operands                 ~60   -109.6
``link_sw_tx_stop`` to the transmit register                 28    -55.1
============================================================ ===== =========

The RTL was changed from this list without a change of behaviour at the
ports (commit 42f51b2): the loop-mode wait from registers, the
multiplier's byte selects one-hot in S1, the S5 and S6 sources decoded a
stage ahead, the context selects registered before S1, the window
kernels as single tap sums, and the link FIFO's flags formed per push and
read. Placed alone, that RTL reads -100.1 ps and -40.0 ns (519 endpoints
below -30 ps). The classes left need the pipeline to change (packed
operands, ALU 0 into the multiplier, the product into ALU 3), which the
specification's section 2.3 fixes, so the tile cannot close at 943 ps by
restructuring alone.
