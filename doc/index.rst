=====================
Bobbin-SMA documents
=====================

Bobbin-SMA is the 2:4-plus-bitmap sparse INT8 matrix engine of a mobile NPU,
built on ASAP7 at 1.125 GHz. The specification describes the design with its
floorplan and clocking, the interface gives what is seen at the ports and
registers, the integration notes are for the chip team, the hand-off views
document lists the files that the chip team receives and what covers each,
the design review keeps the faults found in the plan and how each is
covered, the test cases describe the files that drive the testbench, and
the release notes give what each release holds and what is still open.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   views
   design_review
   cases
   release_notes
