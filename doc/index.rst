==============
Sheepshead-IEX
==============

Sheepshead-IEX is the integer issue-and-execute slice of a three-wide in-order
application core, closed as one flat block on ASAP7 at 850 MHz. These documents
describe it.

- `Specification <spec.html>`_, the design with its floorplan and timing.
- `Interface <interface.html>`_, every port and register, fully enough to verify
  from.
- `Design review <design_review.html>`_, the faults found in the architecture,
  their fixes and the runs that cover them.
- `Rebank of the cache <rebank.html>`_, the move from four 256x128 data macros
  to eight 256x64.
- `Integration notes <integration.html>`_, for the chip integrator.
