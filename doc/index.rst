.. -----------------------------------------------------------------------------
.. index.rst : contents of the XPIC documents
.. -----------------------------------------------------------------------------

===============================================================================
XPIC documents
===============================================================================

XPIC is the cross-polar interference canceller of a satellite hub burst
demodulator. Its documents are the following.

1. `Specification <spec.rst>`_ gives the design, its units, clocks, resets,
   memories, budgets, floorplan, clocking and test.
2. `Interface specification <interface.rst>`_ gives every port and register,
   the descriptor, symbol and tag formats and the outcome wherever requests
   meet.
3. `Design review <design_review.rst>`_ lists the faults found in the plan and
   their fixes.
4. `Integration notes <integration.rst>`_ cover the outline, pins, clocks,
   resets, power, scan and hand-off views for chip integration.
5. `Releases and status <releases.rst>`_ lists each release, the sign-off
   runs compared, the state of the design and its known weaknesses.

The specification and the interface specification are the documents that
verification works from. Every measured figure in them names the commit or the
run record (runs/) that made it.
