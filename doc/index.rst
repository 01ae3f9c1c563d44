===========
Skylark-DMC
===========

Skylark-DMC is a mixed-criticality DDR4-3200 memory controller, hardened as
one ASAP7 block. Its documents are the following:

* `Specification <specification.rst>`_, the design with its floorplan and
  clocking
* `Interface specification <interface.rst>`_, ports, registers and ordering
* `Integration notes <integration.rst>`_, for the chip team
* `Design review <design_review.rst>`_, the review findings and their fixes
