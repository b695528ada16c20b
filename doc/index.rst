Sucrose-CXE
===========

Sucrose-CXE is the recursive-doubling allreduce engine of one fabric port of our NIC, a flat
ASAP7 block that takes four recovered lane clocks into a 1.35 GHz core.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   integration
   design_review
   release
