==========================
Gaggenau-ERS documentation
==========================

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   constraints
