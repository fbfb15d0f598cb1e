uqrx
====

uqrx is an unbalanced-QPSK receiver with two spread-spectrum channels, built
as one flat block on the sky130hd cells with ten SRAM macros.

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   design_review
   integration
   handoff
