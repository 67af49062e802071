==========
Lugano-MIG
==========

Lugano-MIG is the page migration engine of a CXL tiered memory expander, built
in ASAP7 at 1.0 GHz. It remaps a page to the near tier as soon as firmware
promotes it, serves host reads of lines not yet copied by fetching them from
the far tier on demand, and streams the rest of the page in the background.

The block is described in these documents:

- *Lugano-MIG specification*, the plan of the block. It covers the function and
  ordering rules, resets, clock regions, floorplan, clocking and scan, and
  derives the main sizes and margins.
- *Lugano-MIG interface*, with every port, message, command, error code and
  status field, and the outcome wherever two requests meet.
- *Design review*, the faults found in the plan, their fixes and the tests that
  cover them.
- *Integration notes*, the hand-off views, supplies, clocks, resets, modes and
  port loading as the chip sees them.
