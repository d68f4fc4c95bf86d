Metal-only changes
==================

A metal revision changes the routed layout on its spare cells alone. No cell is added, removed, moved or resized, and every wire and via from Via3 up stays as routed. The layout holds 48 spare clusters (flow/spares.tcl), each with three INV2, two NAND2, two NOR2, AOI21, OAI21, MUX2, XOR2, BUF4 and one reset flop. The spare flops have their reset tied low, so a change that uses one must also connect its reset.

Making a change
---------------

Write the change as a list of gates and fixes, in the form of eco/tests/reach_gates.tcl:

* ``reg:NAME`` is the output of register NAME, ``old:NAME`` the net that drives its D pin in the start layout, and any other word is a gate of the list.
* Each gate is ``{name kind {pin signal ...}}``, with kind one of the spare kinds.
* Each fix is ``{register pin gate}`` and reconnects a register pin to a gate.

Then run ``make eco-final ECO_GATES=FILE``. flow/metal_eco.tcl takes each gate from the nearest free spare of its kind within ECO_SPARE_REACH of the mean of what it connects to, connects it, and routes the changed nets on Metal2 and Metal3 in one incremental session. It stops on a register name that the layout lacks, on a kind with no free spare within reach, and on any changed shape on the held layers. The changed layout and its GDS are written to build/eco/final.

Sign the change off with a configuration of its own that includes the block's limits and settings, names build/eco/final, and holds the start layout in a [frozen] table (layers Via3 to TopMetal2, base layers, pins, outline, ports and clock tree, with goals of no added, removed or moved cell). The own checks of the final layout take ``FINAL_DEF``, ``CHECK_REPORTS`` and ``CHECK_IR`` to read the changed layout instead.

Metal revision 1 was made this way on the release 1.1 layout and shipped as release 1.2 (commit b93a71e). Its RTL has since become the design's own.

Tests
-----

``make test-metal-eco`` runs the script on the final layout twice with bad inputs. A change that names a missing register must stop with ``matches 0 registers``, and the revision 1 gates with a reach of 2 um must stop with ``no free spare``. Both must be refused for the target to pass. ``make signoff`` runs it after the layout checks.
