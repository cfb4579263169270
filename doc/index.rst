.. ==========================================================================
.. index.rst : Gondar-VPA documentation contents
.. ==========================================================================

==========================
Gondar-VPA documentation
==========================

Gondar-VPA is a programmable vision-kernel array of eight processing-element
tiles under one top level, in ASAP7 at 1.06 GHz. Its documents are listed
in the following table.

=============================== =============================================
Document                        Content
=============================== =============================================
Gondar-VPA specification        Structure, clocks, resets, floorplan, power,
                                timing budgets, throughput, sizes and test
Gondar-VPA interface            Ports, registers, micro-ops and sequencer
specification
Gondar-VPA graph datasheet      Graph definitions, programs and expected
                                rates
Gondar-VPA integration notes    Clocks, resets, power hookup, hand-off views
                                and programming sequence for the SoC
Gondar-VPA design review        Findings of the design review, the runs
                                that cover them and their status
=============================== =============================================
