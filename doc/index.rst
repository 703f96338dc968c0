Dihing-HIF
==========

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   constraints
   floorplan
   verification
   checks
   design_review
