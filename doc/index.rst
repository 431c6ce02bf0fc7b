==========================================
TARTU-SCH Documentation
==========================================

TARTU-SCH is the ordered and atomic work scheduler of the network processor,
a flat ASAP7 block at 1.05 GHz with 16 core-cluster ports. The documents are
listed below.

.. toctree::
   :maxdepth: 2

   specification
   interface
   constraints
   protocol_model
   integration
   design_review
