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
   design_review
